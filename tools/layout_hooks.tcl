# Layout tool hooks

# Repair hold only at the ends that miss the margin. Without the option the
# repair also pads ends that meet it narrowly, for up to 0.6% of the area.
proc repair_hold_command {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
