# Tool commands of the scan checks

# Shift simulation, run in its work folder on the file list that
# scripts/scan_sim.py writes. The seed fixes the shifted patterns.
scan_sim_command = poppy sim -f files.f --top tb --seed 1 -nospecify --threads 4 --build-threads 4
