#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
COMBINATIONAL_FILES = ("AO", "OA", "SIMPLE", "INVBUF")


def log(message):
    print("scan_sim: %s" % message, flush=True)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return "\\%s " % name


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise SystemExit("scan_sim: no module %s in %s" % (top, path))
    body = match.group(2)
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;", body, re.M):
        if not re.match(r"^\w+$", name):
            raise SystemExit("scan_sim: port %s of %s is not a plain name" % (name, top))
        ports.append((direction, (width or "").strip(), name))
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[plain(name.lstrip("\\"))] = master
    return text, ports, instances


def split_modules(text, keep_specify):
    primitives = {}
    for match in re.finditer(r"^\s*primitive\s+(\w+)\b.*?^\s*endprimitive\b", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
    if not keep_specify:
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules, primitives


def build_library(masters, work, kit_sequential):
    """Write the cells that the netlist uses, one copy per threshold flavour.

    The kit's sequential cells are UDP tables, which Verilator does not read,
    so for Verilator they come from the project's own models. The kit's
    models take their inputs through the specify block's delayed signals, so
    the specify blocks stay in for the event-driven simulator.
    """
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    kinds = COMBINATIONAL_FILES + (("SEQ",) if kit_sequential else ())
    sources = {}
    primitives = {}
    for kind in kinds:
        paths = glob.glob(os.path.join(stdcell, "asap7sc7p5t_%s_RVT_TT_*.v" % kind))
        if len(paths) != 1:
            raise SystemExit("scan_sim: no %s cell models in %s" % (kind, stdcell))
        with open(paths[0]) as handle:
            modules, tables = split_modules(handle.read(), kit_sequential)
        sources.update(modules)
        primitives.update(tables)
    with open(os.path.join(ROOT, "tests/scan/seq_cells.sv")) as handle:
        modules, _ = split_modules(handle.read(), False)
    for name, text in modules.items():
        if not kit_sequential or name not in sources:
            sources[name] = text
    library = ["`timescale 1ns/1ps"]
    if kit_sequential:
        library += list(primitives.values())
    missing = []
    for master in sorted(masters):
        match = SUFFIX.match(master)
        if not match:
            continue
        model = "%s_ASAP7_75t_R" % match.group(1)
        if model not in sources:
            missing.append(master)
            continue
        library.append(sources[model].replace(model, master, 1))
    if missing:
        raise SystemExit("scan_sim: no model for %s" % ", ".join(missing))
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n\n".join(library) + "\n")
    return path


DESCRIPTION_TITLE = "treehopper_sq scan-chain description"
DESCRIPTION_VERSION = 1


def read_description(path):
    """Read the chains of a scan-chain description view. Any line that the
    format does not define stops the run."""
    with open(path) as handle:
        lines = handle.read().splitlines()

    def bad(number, message):
        raise SystemExit("scan_sim: FAIL %s line %d: %s" % (path, number, message))

    if not lines or lines[0] != DESCRIPTION_TITLE:
        bad(1, "the title is not '%s'" % DESCRIPTION_TITLE)
    if len(lines) < 2 or lines[1] != "version %d" % DESCRIPTION_VERSION:
        bad(2, "this reader takes version %d only" % DESCRIPTION_VERSION)
    trees = {}
    header = {}
    chains = []
    chain = None
    for number, line in enumerate(lines[2:], 3):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if chain is not None:
            if key in ("flop", "latch") and len(words) == 5 and words[1].isdigit() and words[3] in ("0", "1"):
                position, tree, parity, name = int(words[1]), words[2], int(words[3]), words[4]
                if tree not in trees:
                    bad(number, "unknown tree %s" % tree)
                if position != len(chain["cells"]):
                    bad(number, "%s position %d where %d comes next" % (key, position, len(chain["cells"])))
                if key == "flop":
                    chain["cells"].append({"name": name, "tree": tree, "parity": parity})
                else:
                    chain["lockup_latches"].append({"name": name, "before": position, "clock_tree": tree})
            elif key == "end" and words == ["end", str(chain["chain"])]:
                if len(chain["cells"]) != chain["length"]:
                    bad(number, "chain %d lists %d flops for length %d" % (
                        chain["chain"], len(chain["cells"]), chain["length"]))
                if len(chain["lockup_latches"]) != chain["latches"]:
                    bad(number, "chain %d lists %d lockup latches for %d" % (
                        chain["chain"], len(chain["lockup_latches"]), chain["latches"]))
                chains.append(chain)
                chain = None
            else:
                bad(number, "unread line '%s'" % line)
            continue
        chain_line = re.match(r"^chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) length (\d+) latches (\d+) "
                              r"inversion ([01]) trees (\w+(?:,\w+)*)$", line)
        tree_line = re.match(r"^tree (\w+) phase ([0-3]) gate (\S+) flops (\d+)$", line)
        if chain_line:
            index, scan_in, scan_out, length, latches, inversion, crossed = chain_line.groups()
            if "chains" not in header:
                bad(number, "a chain before the chains line")
            if any(c["chain"] == int(index) for c in chains):
                bad(number, "chain %s listed twice" % index)
            chain = {"chain": int(index), "scan_in": scan_in, "scan_out": scan_out, "length": int(length),
                     "latches": int(latches), "inversion": int(inversion), "trees": crossed.split(","),
                     "cells": [], "lockup_latches": []}
        elif tree_line:
            trees[tree_line.group(1)] = int(tree_line.group(2))
        elif key in ("design", "scan_enable", "test_mode", "test_clock", "shift_phases") and len(words) >= 2:
            header[key] = words[1:]
        elif re.match(r"^chains \d+ flops \d+ latches \d+$", line):
            header["chains"] = [int(words[1]), int(words[3]), int(words[5])]
        else:
            bad(number, "unread line '%s'" % line)
    if chain is not None:
        bad(len(lines), "chain %d has no end line" % chain["chain"])
    if "chains" not in header:
        bad(len(lines), "no chains line")
    count, flops, latches = header["chains"]
    if len(chains) != count or sum(c["length"] for c in chains) != flops or \
            sum(c["latches"] for c in chains) != latches:
        bad(len(lines), "the chains line gives %d chains, %d flops and %d latches, the chains hold %d, %d and %d" % (
            count, flops, latches, len(chains), sum(c["length"] for c in chains), sum(c["latches"] for c in chains)))
    return chains, trees


def swap_scan_inputs(text, first, second):
    """Swap the nets on the SI pins of two flops."""
    nets = []
    spans = []
    for name in (first, second):
        pattern = re.compile(r"(?:%s|(?<![\w\\$])%s)\s*\((.*?)\);" % (re.escape(escaped(name)), re.escape(name)), re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit("scan_sim: no instance %s in the netlist" % name)
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if not pin:
            raise SystemExit("scan_sim: %s has no SI connection" % name)
        nets.append(pin.group(1))
        spans.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1)))
    (a_start, a_end), (b_start, b_end) = spans
    if a_start > b_start:
        (a_start, a_end), (b_start, b_end) = (b_start, b_end), (a_start, a_end)
        nets.reverse()
    return text[:a_start] + nets[1] + text[a_end:b_start] + nets[0] + text[b_end:]


def write_testbench(path, chains, ports, top):
    chains = sorted(chains, key=lambda c: c["chain"])
    lengths = [len(c["cells"]) for c in chains]
    offsets = [sum(lengths[:i]) for i in range(len(chains))]
    flops = sum(lengths)
    longest = max(lengths)
    parity = 0
    for chain, offset in zip(chains, offsets):
        for k, cell in enumerate(chain["cells"]):
            if cell["parity"]:
                parity |= 1 << (offset + k)
    inversion = [chain["inversion"] for chain in chains]
    port_bit = lambda port: re.match(r"^\w+\[(\d+)\]$", port).group(1)
    scan_in_bits = [port_bit(chain["scan_in"]) for chain in chains]
    scan_out_bits = [port_bit(chain["scan_out"]) for chain in chains]

    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("module tb;")
    add("")
    add("  localparam int CHAINS = %d;" % len(chains))
    add("  localparam int FLOPS = %d;" % flops)
    add("  localparam int LONGEST = %d;" % longest)
    add("  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(map(str, lengths)))
    add("  localparam int OFFSET [CHAINS] = '{%s};" % ", ".join(map(str, offsets)))
    add("  localparam bit INVERSION [CHAINS] = '{%s};" % ", ".join(map(str, inversion)))
    add("  localparam int SCAN_IN_BIT [CHAINS] = '{%s};" % ", ".join(scan_in_bits))
    add("  localparam int SCAN_OUT_BIT [CHAINS] = '{%s};" % ", ".join(scan_out_bits))
    add("  localparam bit [FLOPS-1:0] PARITY = %d'h%x;" % (flops, parity))
    add("")
    for direction, width, name in ports:
        if direction == "output":
            add("  wire %s %s;" % (width, name))
        else:
            add("  logic %s %s;" % (width, name))
    add("")
    connections = ",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports)
    add("  %s dut (\n%s\n  );" % (top, connections))
    add("")
    add("  // Flop pins, in chain order")
    add("  wire [FLOPS-1:0] flop_qn;")
    add("  wire [FLOPS-1:0] flop_d;")
    add("  wire [FLOPS-1:0] flop_clk;")
    for chain, offset in zip(chains, offsets):
        for k, cell in enumerate(chain["cells"]):
            ref = "dut.%s" % escaped(cell["name"])
            index = offset + k
            add("  assign flop_qn[%d] = %s.QN;" % (index, ref))
            add("  assign flop_d[%d] = %s.D;" % (index, ref))
            add("  assign flop_clk[%d] = %s.CLK;" % (index, ref))
    add("")
    inputs = [name for direction, _, name in ports
              if direction == "input" and name not in ("clk", "rp_clk", "test_clk", "test_mode", "scan_en", "scan_in",
                                                      "rst_n", "rp_rst_n")]
    add(TESTBENCH_BODY.replace("@RANDOM_INPUTS@", "\n".join(
        "    %s = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};" % name
        for name in inputs)))
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return flops, longest


TESTBENCH_BODY = r"""
  // Expected bit of every chain position, as shifted in at scan_in. The
  // flop holds that bit XOR its parity, and shows the inverse on QN, and
  // scan_out shows the last bit XOR the chain inversion. A bit that capture
  // takes from unknown logic stays unknown in the model.
  logic [LONGEST-1:0] model [CHAINS];
  bit [LONGEST-1:0] known [CHAINS];
  int errors = 0;
  int port_checks = 0;
  int flop_checks = 0;

  task automatic report_error(string message);
    errors++;
    if (errors <= 20) $display("scan_sim: MISMATCH %s", message);
  endtask

  // Pulse the test clock once
  task automatic test_edge();
    #4 test_clk = 1'b1;
    #5 test_clk = 1'b0;
    #1;
  endtask

  // Shift every chain by one position. Each shift takes four test_clk edges,
  // one a group. scan_out is compared before the edges.
  task automatic shift(input bit [CHAINS-1:0] bits);
    for (int c = 0; c < CHAINS; c++) scan_in[SCAN_IN_BIT[c]] = bits[c];
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      if (known[c][LENGTH[c]-1]) begin
        logic expected;
        expected = model[c][LENGTH[c]-1] ^ INVERSION[c];
        port_checks++;
        if (scan_out[SCAN_OUT_BIT[c]] !== expected)
          report_error($sformatf("chain %0d scan_out %b, expected %b", c, scan_out[SCAN_OUT_BIT[c]], expected));
      end
    end
    repeat (4) test_edge();
    for (int c = 0; c < CHAINS; c++) begin
      model[c] = {model[c][LONGEST-2:0], bits[c]};
      known[c] = {known[c][LONGEST-2:0], 1'b1};
    end
  endtask

  task automatic shift_random(input int count);
    for (int n = 0; n < count; n++) shift(CHAINS'($urandom));
  endtask

  // Compare every flop with the model
  task automatic check_flops(input string when);
    int earlier = errors;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < LENGTH[c]; k++) begin
        int i = OFFSET[c] + k;
        if (!known[c][k]) continue;
        flop_checks++;
        if (flop_qn[i] !== ~(model[c][k] ^ PARITY[i]))
          report_error($sformatf("%s: chain %0d position %0d holds %b, expected %b", when, c, k, ~flop_qn[i], model[c][k] ^ PARITY[i]));
      end
    end
    $display("scan_sim: %s, %0d flops compared, %0d mismatches", when, FLOPS, errors - earlier);
  endtask

  // Capture once with scan_en low. Each flop whose clock pulses takes the
  // value that its D pin had before the edge.
  task automatic capture();
    logic [FLOPS-1:0] sampled;
    logic [FLOPS-1:0] pulsed;
    int clocked = 0;
    int changed = 0;
    int unknown = 0;
    scan_en = 1'b0;
    #1;
    sampled = flop_d;
    #3 test_clk = 1'b1;
    #1 pulsed = flop_clk;
    #4 test_clk = 1'b0;
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < LENGTH[c]; k++) begin
        int i = OFFSET[c] + k;
        if (pulsed[i] === 1'b1) begin
          clocked++;
          if (model[c][k] !== (sampled[i] ^ PARITY[i])) changed++;
          model[c][k] = sampled[i] ^ PARITY[i];
          if ($isunknown(sampled[i])) unknown++;
        end else if (pulsed[i] !== 1'b0) begin
          model[c][k] = 1'bx;
          unknown++;
        end
      end
    end
    $display("scan_sim: capture clocked %0d of %0d flops, %0d changed, %0d unknown", clocked, FLOPS, changed, unknown);
    if (clocked == 0) report_error("capture clocked no flop");
    scan_en = 1'b1;
    #1;
  endtask

  initial begin
    int start;
    clk = 1'b0;
    rp_clk = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
@RANDOM_INPUTS@
    for (int c = 0; c < CHAINS; c++) begin
      known[c] = '0;
      model[c] = 'x;
    end

    // Clear the phase counter with one edge at scan_en low
    #10;
    test_edge();
    scan_en = 1'b1;
    #1;

    // Flush random bits through every chain. Compare the flops eight times
    // on the way, because a flop listed in the wrong place of a chain shows
    // only where its bit and its neighbour's differ.
    $display("scan_sim: flush, %0d shifts", 2 * LONGEST);
    for (int part = 1; part <= 8; part++) begin
      shift_random(2 * LONGEST * part / 8 - 2 * LONGEST * (part - 1) / 8);
      check_flops(part < 8 ? $sformatf("flush part %0d of 8", part) : "after flush");
    end

    // Load, capture and unload
    $display("scan_sim: load, %0d shifts", LONGEST);
    shift_random(LONGEST);
    check_flops("after load");
    capture();
    check_flops("after capture");
    $display("scan_sim: unload, %0d shifts", LONGEST);
    shift_random(LONGEST);
    check_flops("after unload");

    $display("scan_sim: %0d scan_out bits and %0d flop states compared, %0d mismatches", port_checks, flop_checks, errors);
    if (errors != 0) $fatal(1, "scan_sim: FAIL");
    $display("scan_sim: PASS");
    $finish;
  end
"""


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True, help="scan-chain description view")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan/sim"))
    parser.add_argument("--top", default="treehopper_sq")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--command", help="event-driven simulator command, run in the work folder on files.f "
                        "with the kit's own sequential models (default: Verilator)")
    parser.add_argument("--swap-si", action="store_true",
                        help="swap the scan inputs of two flops in a copy of the netlist, and pass only if "
                        "the simulation then fails on those chains")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    chains, trees = read_description(args.description)
    chains = sorted(chains, key=lambda c: c["chain"])
    log("%d chains, %d flops, %d lockup latches, trees %s in %s" % (
        len(chains), sum(len(c["cells"]) for c in chains), sum(len(c["lockup_latches"]) for c in chains),
        ", ".join("%s (phase %d)" % item for item in sorted(trees.items())), args.description))

    text, ports, instances = read_netlist(args.netlist, args.top)
    log("%d instances in %s" % (len(instances), args.netlist))
    for chain in chains:
        for cell in chain["cells"]:
            master = instances.get(cell["name"], "")
            if not master.startswith("SDFH"):
                raise SystemExit("scan_sim: chain %d flop %s is %s in the netlist" % (
                    chain["chain"], cell["name"], master or "missing"))
        for latch in chain["lockup_latches"]:
            master = instances.get(latch["name"], "")
            if not master.startswith("DLL"):
                raise SystemExit("scan_sim: chain %d lockup latch %s is %s in the netlist" % (
                    chain["chain"], latch["name"], master or "missing"))

    # Break two chains in a copy of the netlist
    netlist = os.path.join(work, "netlist.v")
    broken = []
    if args.swap_si:
        first = chains[0]["cells"][min(5, len(chains[0]["cells"]) - 1)]["name"]
        second = chains[1]["cells"][min(7, len(chains[1]["cells"]) - 1)]["name"]
        broken = [chains[0]["chain"], chains[1]["chain"]]
        log("swapping the SI nets of %s (chain %d) and %s (chain %d)" % (first, broken[0], second, broken[1]))
        text = swap_scan_inputs(text, first, second)
    with open(netlist, "w") as handle:
        handle.write(text)

    # Cell and macro models
    masters = set(instances.values())
    cells = build_library(masters, work, kit_sequential=bool(args.command))
    macros = []
    for master in sorted(masters):
        path = os.path.join(ROOT, "rtl/macros/%s.sv" % master)
        if os.path.exists(path):
            macros.append(path)
    log("cell models in %s (%s sequential models), macro models %s" % (
        cells, "kit" if args.command else "own", ", ".join(os.path.basename(m) for m in macros)))

    testbench = os.path.join(work, "tb.sv")
    flops, longest = write_testbench(testbench, chains, ports, args.top)
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join([cells] + macros + [netlist, testbench]) + "\n")
    log("testbench %s, longest chain %d" % (testbench, longest))

    # Compile and run
    run_log = os.path.join(work, "run.log")
    if args.command:
        log("running %s" % args.command)
        with open(run_log, "w") as handle:
            result = subprocess.run(args.command, shell=True, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    else:
        command = ["verilator", "--binary", "--timing", "--top-module", "tb",
                   "-j", str(args.threads), "--threads", "1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-NOLATCH",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-Mdir", os.path.join(work, "obj"), "-o", "scan_sim", "-f", os.path.join(work, "files.f")]
        log("compiling with Verilator")
        with open(os.path.join(work, "compile.log"), "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            with open(os.path.join(work, "compile.log")) as handle:
                sys.stdout.write("".join(handle.readlines()[-30:]))
            log("FAIL compile, see %s" % os.path.join(work, "compile.log"))
            return 1
        log("compiled in %.0f s" % (time.time() - started))
        with open(run_log, "w") as handle:
            result = subprocess.run([os.path.join(work, "obj", "scan_sim"), "+verilator+seed+%d" % args.seed,
                                     "+verilator+rand+reset+2"], stdout=handle, stderr=subprocess.STDOUT)
    with open(run_log) as handle:
        output = handle.read()
    sys.stdout.write("".join(line for line in output.splitlines(True) if line.startswith("scan_sim:")))

    # Judge the run
    finished = re.search(r"^scan_sim: (\d+) scan_out bits and (\d+) flop states compared, (\d+) mismatches", output, re.M)
    if not finished:
        log("FAIL the simulation did not finish, see %s" % run_log)
        return 1
    if args.swap_si:
        failing = {int(c) for c in re.findall(r"^scan_sim: MISMATCH .*?chain (\d+)", output, re.M)}
        if result.returncode != 0 and int(finished.group(3)) > 0 and failing and failing <= set(broken):
            log("the netlist with swapped scan inputs fails on chains %s, as it should (%.0f s)" % (
                sorted(failing), time.time() - started))
            return 0
        log("FAIL the netlist with swapped scan inputs was not caught (exit %d, chains %s)" % (
            result.returncode, sorted(failing)))
        return 1
    passed = result.returncode == 0 and int(finished.group(3)) == 0 and "scan_sim: PASS" in output
    log("%s in %.0f s" % ("pass" if passed else "FAIL", time.time() - started))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
