#!/usr/bin/env python3
"""Scan shift through every chain of a stitched drb_chip netlist, in Verilator."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SNAPSHOTS = 32
EXTRA_CYCLES = 64

# one scan flop a line: chain, position, instance, clock
CHAIN_LINE = re.compile(r"^(\d+) (\d+) (\S+) (\S+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SCAN_CELL = re.compile(r"^sg13g2_sdf\w+$")


class Failed(Exception):
    pass


def read_chains(path, expected):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failed(f"{path}: {error.strerror}")
    chains, clocks, seen = {}, {}, {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise Failed(f"{path}:{number}: not 'chain position instance clock': {line!r}")
        chain, position, instance, clock = int(match[1]), int(match[2]), match[3], match[4]
        if instance in seen:
            raise Failed(f"{path}:{number}: {instance} is listed again (first on line {seen[instance]})")
        seen[instance] = number
        if position in chains.setdefault(chain, {}):
            raise Failed(f"{path}:{number}: chain {chain} has position {position} twice")
        chains[chain][position] = instance
        clocks[instance] = clock
    if sorted(chains) != list(range(expected)):
        raise Failed(f"{path}: chains {sorted(chains)}, expected exactly 0 to {expected - 1}")
    ordered = {}
    for chain, positions in sorted(chains.items()):
        if sorted(positions) != list(range(len(positions))):
            gaps = sorted(set(range(max(positions) + 1)) - set(positions))
            raise Failed(f"{path}: chain {chain} positions are not 0 to {len(positions) - 1}; missing {gaps[:10]}")
        ordered[chain] = [positions[position] for position in range(len(positions))]
    return ordered, clocks


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failed(f"{path}: {error.strerror}")
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["drb_chip"]:
        raise Failed(f"{path}: expected one flat module drb_chip, found {modules[:5]}")
    cells = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        cells[name[1:] if name.startswith("\\") else name] = cell
    if not cells:
        raise Failed(f"{path}: no cell instances found")
    return cells


def escaped(instance):
    return instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else f"\\{instance} "


def write_driver(path, chains, cycles):
    peeks = []
    for chain, flops in chains.items():
        peeks.append(f'    $write("PEEK %0d {chain} ", cycle);')
        peeks += [f'    $write("%b", dut.{escaped(flop)}.Q);' for flop in flops]
        peeks.append('    $write("\\n");')
    seeds = [random.Random(chain).getrandbits(32) | 1 for chain in range(8)]
    Path(path).write_text(f"""`timescale 1ns/1ps
module drb_scan_shift_driver;
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic spi_cs_n = 1'b1;
  logic [7:0] hin_data = 8'h00;
  wire [7:0] hout_data;
  wire [7:0] txa_data, txb_data;
  wire txa_clk, txa_ctl, txb_clk, txb_ctl, hout_clk, hout_valid;
  wire fault_irq, wrap_west, wrap_east, spi_miso;
  logic [31:0] lfsr [8] = '{{{", ".join(f"32'h{seed:08x}" for seed in seeds)}}};
  int cycle;

  drb_chip dut (
    .rxa_clk(1'b0), .rxa_ctl(1'b0), .rxa_data(8'h00), .txb_clk, .txb_ctl, .txb_data,
    .rxb_clk(1'b0), .rxb_ctl(1'b0), .rxb_data(8'h00), .txa_clk, .txa_ctl, .txa_data,
    .hin_clk(1'b0), .hin_valid(1'b0), .hin_data, .hout_clk, .hout_valid, .hout_data,
    .clk_core, .clk_tx_ref(1'b0), .rst_n, .test_mode(1'b1), .scan_en(1'b1),
    .fault_irq, .wrap_west, .wrap_east,
    .spi_sck(1'b0), .spi_cs_n, .spi_mosi(1'b0), .spi_miso
  );

  always #20 clk_core = ~clk_core;

  task automatic peek();
{chr(10).join(peeks)}
  endtask

  // sample 10 ns before each rising edge, then drive the next bit
  initial begin
    if ($test$plusargs("spi_cs_low")) spi_cs_n = 1'b0;
    if ($test$plusargs("reset_first")) begin
      rst_n = 1'b0;
      repeat (4) @(posedge clk_core);
      #30 rst_n = 1'b1;
    end
    for (cycle = 0; cycle < {cycles}; cycle++) begin
      @(posedge clk_core);
      #30;
      if (cycle >= {cycles - SNAPSHOTS}) peek();
      for (int chain = 0; chain < 8; chain++) begin
        hin_data[chain] = lfsr[chain][0];
        lfsr[chain] = {{1'b0, lfsr[chain][31:1]}} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
      end
      $display("CYCLE %0d OUT %b IN %b", cycle, hout_data, hin_data);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")


def cell_models(work):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
    libs = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    macros = [kit / "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
              kit / "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]
    for lib in libs + macros:
        if not lib.is_file():
            raise Failed(f"missing {lib} (PDK_ROOT is {os.environ.get('PDK_ROOT')!r})")
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)
    script += " ".join(f" read_liberty -lib {lib};" for lib in macros)
    # write_verilog -blackboxes writes the blackboxes alone
    models = [work / "cells.v", work / "macros.v"]
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models[0]}; write_verilog -noattr -blackboxes {models[1]}"],
        work / "cells.log")
    for path in models:
        if not path.is_file() or "module" not in path.read_text():
            raise Failed(f"yosys wrote no models to {path}")
    return models


def physical_stubs(netlist, models, work):
    """Empty modules for cells that the netlist only places, with nothing connected (fillers, corners)."""
    text = Path(netlist).read_text()
    known = set()
    for path in [*models, ROOT / "scripts/scan_cell_models.v"]:
        known |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    portless = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", text, re.M)) - known
    connected = {cell for cell, _ in INSTANCE.findall(text)} - portless - known - {"module", "drb_chip"}
    if connected:
        raise Failed(f"no model for the cells {sorted(connected)[:6]}")
    stubs = work / "physical.v"
    stubs.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(portless)) or "\n")
    if portless:
        print(f"placed only, without a model: {', '.join(sorted(portless))}")
    return stubs


def run(command, log, timeout=3600):
    if not shutil.which(command[0]):
        raise Failed(f"{command[0]} not found")
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout, cwd=log.parent)
    except subprocess.TimeoutExpired:
        raise Failed(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        raise Failed(f"{command[0]} ended with status {result.returncode} (log {log}):\n" + "\n".join(tail))


def read_run(log, chains, cycles):
    inputs, outputs, snapshots = {}, {}, {}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if match := re.fullmatch(r"CYCLE (\d+) OUT ([01]{8}) IN ([01]{8})", line):
            cycle = int(match[1])
            outputs[cycle] = match[2][::-1]
            inputs[cycle] = match[3][::-1]
        elif match := re.fullmatch(r"PEEK (\d+) (\d+) ([01]+)", line):
            snapshots[int(match[1]), int(match[2])] = match[3]
        elif line == "SHIFT DONE":
            done = True
        elif line.startswith(("CYCLE", "PEEK")) or re.search(r"error|assert|fatal", line, re.I):
            raise Failed(f"unexpected line in {log}: {line!r}")
    if not done or sorted(inputs) != list(range(cycles)):
        raise Failed(f"the run did not finish its {cycles} cycles (log {log})")
    if len(snapshots) != SNAPSHOTS * len(chains):
        raise Failed(f"{len(snapshots)} snapshots in {log}, expected {SNAPSHOTS * len(chains)}")
    return inputs, outputs, snapshots


def judge(chains, inputs, outputs, snapshots, cycles):
    problems = []
    for chain, flops in chains.items():
        length = len(flops)

        # scan_out after exactly the chain's length
        def matches(lag):
            return all(outputs[cycle][chain] == inputs[cycle - lag][chain] for cycle in range(lag, cycles))
        if matches(length):
            print(f"chain {chain}: {length} flops, scan_out follows scan_in by {length} clocks")
        else:
            found = [lag for lag in range(1, cycles - SNAPSHOTS) if matches(lag)]
            problems.append(f"chain {chain}: scan_out does not follow scan_in by the listed {length} clocks"
                            + (f"; it does by {found[0]}" if found else "; nor by any other count"))

        # each listed flop holds the bit of its position
        wrong = []
        for position, flop in enumerate(flops):
            for cycle in range(cycles - SNAPSHOTS, cycles):
                if snapshots[cycle, chain][position] != inputs[cycle - 1 - position][chain]:
                    wrong.append(f"{position} {flop}")
                    break
        if wrong:
            problems.append(f"chain {chain}: {len(wrong)} flops do not hold their position's bit, first: "
                            + ", ".join(wrong[:4]))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist of drb_chip")
    parser.add_argument("chains", help="chain list: chain position instance clock, one scan flop a line")
    parser.add_argument("--expect-chains", type=int, default=8)
    parser.add_argument("--balance-pct", type=float, default=5.0)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="for a trial: spi_cs_low holds spi_cs_n at 0, reset_first pulses rst_n before shifting")
    parser.add_argument("--reuse", action="store_true", help="keep the last build if the driver is the same")
    options = parser.parse_args()
    work = Path(options.work).resolve()

    try:
        if options.expect_chains > 8:
            raise Failed("at most 8 chains: hin_data and hout_data are 8 bits")
        chains, _ = read_chains(options.chains, options.expect_chains)
        cells = read_netlist(options.netlist)

        # the list against the netlist's scan flops
        listed = [flop for flops in chains.values() for flop in flops]
        missing = [flop for flop in listed if flop not in cells]
        if missing:
            raise Failed(f"{len(missing)} listed instances are not in the netlist, first: {missing[:4]}")
        plain = [f"{flop} ({cells[flop]})" for flop in listed if not SCAN_CELL.match(cells[flop])]
        if plain:
            raise Failed(f"{len(plain)} listed instances are no scan flops, first: {plain[:4]}")
        on_chains = set(listed)
        unlisted = sorted(name for name, cell in cells.items() if SCAN_CELL.match(cell) and name not in on_chains)
        if unlisted:
            raise Failed(f"{len(unlisted)} scan flops of the netlist are on no chain, first: {unlisted[:4]}")

        # chain balance
        lengths = {chain: len(flops) for chain, flops in chains.items()}
        longest, shortest = max(lengths.values()), min(lengths.values())
        spread = 100 * (longest - shortest) / longest
        print(f"{len(chains)} chains, {len(listed)} scan flops; lengths {shortest} to {longest}, "
              f"a spread of {spread:.1f}% of the longest")

        # simulate
        work.mkdir(parents=True, exist_ok=True)
        cycles = longest + EXTRA_CYCLES
        driver = work / "driver.sv"
        before = driver.read_text() if driver.is_file() else None
        write_driver(driver, chains, cycles)
        build = work / "obj"
        stamp, netlist = work / "netlist.stamp", Path(options.netlist).resolve()
        stamp_text = f"{netlist} {netlist.stat().st_size} {netlist.stat().st_mtime_ns}\n"
        reuse = (options.reuse and before == driver.read_text() and (build / "shift").is_file()
                 and stamp.is_file() and stamp.read_text() == stamp_text)
        stamp.unlink(missing_ok=True)
        if reuse:
            print(f"reusing the build in {build}")
        else:
            models = cell_models(work)
            models.append(physical_stubs(options.netlist, models, work))
            shutil.rmtree(build, ignore_errors=True)
            run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "8",
                 "--top-module", "drb_scan_shift_driver", "--Mdir", str(build), "-o", "shift",
                 str(driver), str(Path(options.netlist).resolve()), *map(str, models),
                 str(ROOT / "scripts/scan_cell_models.v")], work / "build.log")
        stamp.write_text(stamp_text)
        run([str(build / "shift"), "+verilator+rand+reset+2", "+verilator+seed+7",
             *(f"+{plusarg}" for plusarg in options.plusarg)], work / "run.log")
        inputs, outputs, snapshots = read_run(work / "run.log", chains, cycles)
        problems = judge(chains, inputs, outputs, snapshots, cycles)
        if spread > options.balance_pct:
            problems.append(f"chains unbalanced: {shortest} to {longest} flops, {spread:.1f}% "
                            f"(at most {options.balance_pct:g}%)")
    except Failed as error:
        print(f"FAIL  scan shift check: {error}")
        return 1

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    print(f"PASS  scan shift through all {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
