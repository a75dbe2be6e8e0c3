#!/usr/bin/env python3
"""Four-state reset simulation of a Grimma-TLU netlist: no control output is unknown after reset."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import Failure, Netlist, read_netlist, write_models, write_simulation_netlist  # noqa: E402

CONTROLS = ["req_ready", "rsp_valid", "fill_tready", "apb_pready", "apb_pslverr"]
DRIVEN = ["clk", "pclk", "rst_n", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr"]
STATUS_ADDRESS = 0x008
# READY and IDLE set, COPIES 0, no change pending
STATUS_AFTER_RESET = 0x3
SRAM = "fakeram7_256x32"

BENCH = """`timescale 1ns/1ps
module reset_xcheck_tb;
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg opened = 1'b0;
  wire req_ready;
  wire rsp_valid;
  wire fill_tready;
  wire apb_pready;
  wire apb_pslverr;
  wire [31:0] apb_prdata;
  wire [4:0] control = {{apb_pslverr, apb_pready, fill_tready, rsp_valid, req_ready}};

  integer report;
  integer clk_edges = 0;
  integer pclk_edges = 0;
  integer core_release = 1 << 30;
  integer apb_release = 1 << 30;
  integer unknown_count [0:4];
  integer wrong_count [0:4];
  integer index;
  integer waits;

  grimma_tlu dut (
    {connections});

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;

  always @(posedge clk)
    clk_edges = clk_edges + 1;
  always @(posedge pclk)
    pclk_edges = pclk_edges + 1;

  task check_known(input integer signal);
    begin
      if (control[signal] !== 1'b0 && control[signal] !== 1'b1) begin
        if (unknown_count[signal] == 0)
          $fwrite(report, "UNKNOWN %0d %.3f %b\\n", signal, $realtime, control[signal]);
        unknown_count[signal] = unknown_count[signal] + 1;
      end
    end
  endtask

  task check_value(input integer signal, input expected);
    begin
      if ((control[signal] === 1'b0 || control[signal] === 1'b1) && control[signal] !== expected) begin
        if (wrong_count[signal] == 0)
          $fwrite(report, "WRONG %0d %.3f %b %b\\n", signal, $realtime, control[signal], expected);
        wrong_count[signal] = wrong_count[signal] + 1;
      end
    end
  endtask

  // Core outputs, from edge 3 of clk after rst_n falls
  always @(negedge clk) begin
    if (clk_edges >= {sync_edges}) begin
      check_known(0);
      check_known(1);
      check_known(2);
      check_value(1, 1'b0);

      // Closed until the core runs and the APB side can send the mode
      if (clk_edges < core_release + {run_edge} || pclk_edges < apb_release + {run_edge}) begin
        check_value(0, 1'b0);
        check_value(2, 1'b0);
      end
      if (req_ready === 1'b1 && !opened) begin
        $fwrite(report, "OPEN %.3f\\n", $realtime);
        opened = 1'b1;
      end
    end
  end

  // APB outputs, from edge 3 of pclk after presetn falls
  always @(negedge pclk) begin
    if (pclk_edges >= {sync_edges}) begin
      check_known(3);
      check_known(4);
      if (pclk_edges < apb_release + {run_edge})
        check_value(3, 1'b0);
    end
  end

  initial begin
    report = $fopen("xcheck.txt", "w");
    for (index = 0; index < 5; index = index + 1) begin
      unknown_count[index] = 0;
      wrong_count[index] = 0;
    end
  end

  initial begin
    repeat ({core_reset_cycles}) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = clk_edges;
  end

  initial begin
    repeat ({apb_reset_cycles}) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_release = pclk_edges;
  end

  initial begin
    wait (rst_n === 1'b1 && presetn === 1'b1);
    repeat ({run_cycles}) @(posedge clk);

    // Ports open once the fetched mode is applied
    @(negedge clk);
    check_value(0, 1'b1);
    check_value(2, 1'b1);

    // STATUS read
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 12'h{status_address:03x};
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < {wait_limit}) begin
      @(negedge pclk);
      waits = waits + 1;
    end
    $fwrite(report, "STATUS %.3f %0d %b %b %h\\n", $realtime, waits, apb_pready, apb_pslverr, apb_prdata);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge pclk);

    for (index = 0; index < 5; index = index + 1)
      $fwrite(report, "COUNT %0d %0d %0d\\n", index, unknown_count[index], wrong_count[index]);
    $fwrite(report, "DONE %.3f\\n", $realtime);
    $fclose(report);
    $finish;
  end

endmodule
"""


# The kit's SRAM model with its specify block removed, which Icarus cannot parse
def write_sram_model(platform, folder):
    text = open(os.path.join(platform, "verilog", f"{SRAM}.v")).read()
    path = os.path.join(folder, f"{SRAM}.v")
    with open(path, "w") as handle:
        handle.write(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M))
    return path


def write_bench(folder, ports, arguments):
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if port in DRIVEN or port in CONTROLS or port == "apb_prdata":
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}()")
    text = BENCH.format(connections=",\n    ".join(connections), sync_edges=3, run_edge=4,
                        core_reset_cycles=arguments.core_reset_cycles, apb_reset_cycles=arguments.apb_reset_cycles,
                        run_cycles=arguments.cycles, status_address=STATUS_ADDRESS, wait_limit=16)
    with open(os.path.join(folder, "reset_xcheck_tb.v"), "w") as handle:
        handle.write(text)


def run(command, folder, timeout):
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s")
    if result.returncode != 0:
        raise Failure(f"{command[0]} failed:\n" + (result.stderr or result.stdout)[-3000:])
    return result, time.monotonic() - started


def read_report(path):
    first = {}
    counts = {}
    opened = None
    status = None
    done = False
    for line in open(path):
        fields = line.split()
        if fields[0] in ("UNKNOWN", "WRONG"):
            first[(fields[0], CONTROLS[int(fields[1])])] = fields[2:]
        elif fields[0] == "COUNT":
            counts[("UNKNOWN", CONTROLS[int(fields[1])])] = fields[2]
            counts[("WRONG", CONTROLS[int(fields[1])])] = fields[3]
        elif fields[0] == "OPEN":
            opened = float(fields[1])
        elif fields[0] == "STATUS":
            status = fields[1:]
        elif fields[0] == "DONE":
            done = True
    if not done:
        raise Failure("simulation ended early")

    errors = []
    for (kind, name), values in sorted(first.items()):
        if kind == "UNKNOWN":
            message = f"{name} unknown ({values[1]}) at {values[0]} ns"
        else:
            message = f"{name} is {values[1]} at {values[0]} ns, expected {values[2]}"
        errors.append(f"{message}, {counts[(kind, name)]} samples in all")

    # STATUS read: time, wait states, pready, pslverr, prdata
    at, waits, ready, error, data = status
    if ready != "1":
        errors.append(f"STATUS read at {at} ns: apb_pready {ready} after {waits} wait states")
    elif error != "0" or data.lower() != f"{STATUS_AFTER_RESET:08x}":
        errors.append(f"STATUS read at {at} ns: apb_pslverr {error}, apb_prdata {data}, "
                      f"expected 0 and {STATUS_AFTER_RESET:08x}")
    if opened is None:
        errors.append("req_ready never rose after reset")
    return errors, opened, int(waits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist from Yosys or from write_verilog")
    parser.add_argument("--work", default="build/reset_xcheck", help="scratch folder")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--core-reset-cycles", type=int, default=16,
                        help="clk cycles with rst_n low, 16 being two pclk cycles")
    parser.add_argument("--apb-reset-cycles", type=int, default=3, help="pclk cycles with presetn low")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles after both resets end")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")

        # Icarus 12 and older leave the delayed nets of the cells' timing checks undriven, so no flop clocks
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
        major = re.search(r"version (\d+)", version)
        if major is None or int(major.group(1)) < 13:
            found = version.splitlines()[0] if version else "no version"
            raise Failure(f"Icarus Verilog 13 or later needed, found {found}")
        if not os.path.isfile(arguments.netlist):
            raise Failure(f"{arguments.netlist} not found")
        arguments.work = os.path.abspath(arguments.work)
        os.makedirs(arguments.work, exist_ok=True)
        for stale in ("xcheck.txt", "reset_xcheck.vvp"):
            if os.path.exists(os.path.join(arguments.work, stale)):
                os.remove(os.path.join(arguments.work, stale))

        # Yosys attributes are dropped, because the netlist reader of scan_shift_sim.py takes write_verilog syntax only
        text = open(arguments.netlist).read()
        source = os.path.join(arguments.work, "source.v")
        with open(source, "w") as handle:
            handle.write(re.sub(r"\(\*.*?\*\)", "", text, flags=re.S))
        outputs, model_paths = write_models(arguments.platform, arguments.work)
        sram_model = write_sram_model(arguments.platform, arguments.work)
        ports, instances = read_netlist(source)
        for port in DRIVEN + CONTROLS + ["apb_prdata"]:
            if port not in ports:
                raise Failure(f"netlist has no port {port}")
        macros = sum(master == SRAM for master, _ in instances.values())
        netlist_path = write_simulation_netlist(source, arguments.work, Netlist(ports, instances, outputs))
        write_bench(arguments.work, ports, arguments)

        # Compile and simulate
        command = ["iverilog", "-g2012", "-o", "reset_xcheck.vvp", "-s", "reset_xcheck_tb", "reset_xcheck_tb.v",
                   netlist_path, sram_model] + model_paths
        _, compile_seconds = run(command, arguments.work, arguments.timeout)
        simulation, simulation_seconds = run(["vvp", "-n", "reset_xcheck.vvp"], arguments.work, arguments.timeout)
        with open(os.path.join(arguments.work, "vvp.log"), "w") as handle:
            handle.write(simulation.stdout)
        corrupted = simulation.stdout.count(f"in {SRAM}")
        print(f"{len(instances)} instances, {macros} SRAM macros, compile {compile_seconds:.0f} s, "
              f"simulation {simulation_seconds:.0f} s, {corrupted} SRAM accesses with unknown address or enable")

        errors, opened, waits = read_report(os.path.join(arguments.work, "xcheck.txt"))
        if errors:
            raise Failure("\n".join(errors))
    except (Failure, OSError, subprocess.TimeoutExpired, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"PASS reset X check: {', '.join(CONTROLS)} known from edge 3 of their clock, req_ready rose at "
          f"{opened:.3f} ns, STATUS 0x{STATUS_AFTER_RESET:x} after {waits} wait states")
    return 0


if __name__ == "__main__":
    sys.exit(main())
