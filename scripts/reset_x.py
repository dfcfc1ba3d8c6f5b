#!/usr/bin/env python3
"""Four-state reset simulation of bfp_top in Icarus: no control output is unknown after reset."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

ROOT = scan_shift.ROOT

# Outputs judged after reset, and those left out with the reason
CONTROL_OUTPUTS = {
    "row_ready": "row stream handshake",
    "verdict_valid": "verdict stream handshake",
    "core_rst_n_out": "core reset for the decoders and the writer",
    "core_clk_out": "forwarded core clock",
    "pll_locked": "PLL lock status",
    "bus_out_sideband": "bus sideband, which the fabric reset clears",
}
NOT_JUDGED = {
    "bus_out_data": "bus data, which has no reset by design",
    "scan_out": "test outputs, defined only in mode scan",
}

# minimum reset lengths in ns: rst_n four core cycles of 888.9 ps
RST_LOW_NS = 3.556
REF_RST_LOW_NS = 24.0
FAB_RST_LOW_NS = 3.0
ROW_BEATS = 4


class ResetError(Exception):
    pass


def bench_text():
    checks = []
    for port in CONTROL_OUTPUTS:
        checks += [
            f"      if ((^{port}) === 1'bx) begin",
            f"        if (unknown_{port} == 0) $display(\"UNKNOWN {port} %b at %0t ps\", {port}, $time);",
            f"        unknown_{port} = unknown_{port} + 1;",
            "      end",
        ]
    counters = "\n".join(f"  integer unknown_{port} = 0;" for port in CONTROL_OUTPUTS)
    reports = "\n".join(f"    $display(\"COUNT {port} %0d\", unknown_{port});" for port in CONTROL_OUTPUTS)
    return f"""`timescale 1ns/1ps
module reset_x_tb;

  // inputs, all defined from time 0; the design starts unknown
  reg row_valid = 1'b0;
  reg [287:0] row_data = '0;
  reg verdict_ready = 1'b1;
  reg fab_clk = 1'b0;
  reg fab_rst_n = 1'b0;
  reg [511:0] bus_in_data = '0;
  reg [31:0] bus_in_sideband = 32'ha5a55a5a;
  reg ref_clk = 1'b0;
  reg ref_rst_n = 1'b0;
  reg pll_enable = 1'b1;
  reg [1:0] pll_bandwidth = 2'd1;
  reg [3:0] pll_trim = 4'd8;
  reg rst_n = 1'b0;
  reg scan_clk = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [21:0] scan_in = '0;

  wire row_ready;
  wire verdict_valid;
  wire [1:0] verdict_data;
  wire core_clk_out;
  wire core_rst_n_out;
  wire [511:0] bus_out_data;
  wire [31:0] bus_out_sideband;
  wire pll_locked;
  wire [21:0] scan_out;

  bfp_top dut (
    .row_valid(row_valid), .row_ready(row_ready), .row_data(row_data),
    .verdict_valid(verdict_valid), .verdict_ready(verdict_ready), .verdict_data(verdict_data),
    .core_clk_out(core_clk_out), .core_rst_n_out(core_rst_n_out),
    .fab_clk(fab_clk), .fab_rst_n(fab_rst_n), .bus_in_data(bus_in_data), .bus_in_sideband(bus_in_sideband),
    .bus_out_data(bus_out_data), .bus_out_sideband(bus_out_sideband),
    .ref_clk(ref_clk), .ref_rst_n(ref_rst_n), .pll_enable(pll_enable), .pll_bandwidth(pll_bandwidth),
    .pll_trim(pll_trim), .pll_locked(pll_locked), .rst_n(rst_n),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // reference 125 MHz, fabric 1 GHz; the core clock comes from the PLL model
  always #4 ref_clk = ~ref_clk;
  always #0.5 fab_clk = ~fab_clk;

  // unknown monitor, every 250 ps from the first release on
  reg checking = 1'b0;
  integer unknown_verdict_data = 0;
{counters}
  always #0.25 begin
    if (checking) begin
{chr(10).join(checks)}
      if (verdict_valid === 1'b1 && (^verdict_data) === 1'bx) begin
        if (unknown_verdict_data == 0) $display("UNKNOWN verdict_data %b at %0t ps", verdict_data, $time);
        unknown_verdict_data = unknown_verdict_data + 1;
      end
    end
  end

  // resets seen at the outputs
  integer core_resets = 0;
  integer lock_losses = 0;
  always @(negedge core_rst_n_out) if (checking) core_resets = core_resets + 1;
  always @(negedge pll_locked) if (checking) lock_losses = lock_losses + 1;

  // row beats and verdicts on the forwarded clock
  integer beats_sent = 0;
  integer beats_wanted = 0;
  integer verdicts = 0;
  reg row_taken = 1'b0;
  always @(negedge core_clk_out) begin
    if (row_taken) begin
      beats_sent = beats_sent + 1;
      row_data[63:0] = row_data[63:0] + 64'h9e3779b97f4a7c15;
    end
    row_valid = beats_sent < beats_wanted;
    row_data[256] = 1'b1;
    row_taken = row_valid && row_ready === 1'b1;
    if (verdict_valid === 1'b1 && verdict_ready) verdicts = verdicts + 1;
  end

  task automatic settle(input [8*16-1:0] phase);
    integer waited;
    begin
      waited = 0;
      while (!(core_rst_n_out === 1'b1 && pll_locked === 1'b1) && waited < 4000) begin
        #1;
        waited = waited + 1;
      end
      if (waited >= 4000) begin
        $display("TIMEOUT %0s: core_rst_n_out %b pll_locked %b at %0t ps", phase, core_rst_n_out, pll_locked, $time);
        $finish;
      end
      $display("RELEASED %0s at %0t ps", phase, $time);
      checking = 1'b1;
      beats_wanted = beats_wanted + {ROW_BEATS};
      waited = 0;
      while (verdicts < beats_wanted && waited < 500) begin
        #1;
        waited = waited + 1;
      end
      $display("TRAFFIC %0s %0d of %0d verdicts", phase, verdicts, beats_wanted);
      #50;
    end
  endtask

  initial begin
    // power-up: every reset at its minimum length
    #2 $display("START %b %b %b %b %b %b", row_ready, verdict_valid, core_rst_n_out, core_clk_out, pll_locked, bus_out_sideband);
    fork
      #{FAB_RST_LOW_NS - 2} fab_rst_n = 1'b1;
      #{REF_RST_LOW_NS - 2} ref_rst_n = 1'b1;
      #{RST_LOW_NS - 2} rst_n = 1'b1;
    join
    settle("power-up");

    // each reset alone
    @(negedge core_clk_out);
    rst_n = 1'b0;
    #{RST_LOW_NS} rst_n = 1'b1;
    #10;
    settle("rst_n");
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    #{FAB_RST_LOW_NS} fab_rst_n = 1'b1;
    #10;
    settle("fab_rst_n");
    @(negedge ref_clk);
    ref_rst_n = 1'b0;
    #{REF_RST_LOW_NS} ref_rst_n = 1'b1;
    #40;
    settle("ref_rst_n");

    // all three together
    @(negedge core_clk_out);
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    fork
      #{FAB_RST_LOW_NS} fab_rst_n = 1'b1;
      #{REF_RST_LOW_NS} ref_rst_n = 1'b1;
      #{RST_LOW_NS} rst_n = 1'b1;
    join
    #40;
    settle("together");

{reports}
    $display("COUNT verdict_data %0d", unknown_verdict_data);
    $display("FALLS %0d %0d", core_resets, lock_losses);
    $display("DONE at %0t ps", $time);
    $finish;
  end

endmodule
"""


def plant_fault(netlist, target):
    """Copy in which the row_ready register takes its own output, so no reset reaches it."""
    text = pathlib.Path(netlist).read_text()
    match = re.search(r"\\u_west_io\.row_ready\$\S*\s*\((.*?)\);", text, re.S)
    if not match:
        raise ResetError(f"{netlist}: no row_ready register to plant a fault on")
    body = match.group(1)
    output = re.search(r"\.QN?\(([^)]*)\)", body)
    data = re.search(r"\.D\(([^)]*)\)", body)
    if not output or not data:
        raise ResetError("self-test: the row_ready register has no D and Q pins")
    new_body = body.replace(data.group(0), f".D({output.group(1)})")
    target.write_text(text[:match.start(1)] + new_body + text[match.end(1):])


def design_files(args, work):
    """Simulation sources: the netlists, or the RTL."""
    models = scan_shift.model_files(work)
    if args.netlist:
        if not args.lane_netlist:
            raise ResetError("a top netlist needs --lane-netlist")
        return models + [pathlib.Path(args.lane_netlist), pathlib.Path(args.netlist)]
    design = json.loads((ROOT / "design.json").read_text())
    # bfp_pll.sv is the black-box stub; the model stands in for it.
    return models + [ROOT / name for name in design["files"] if name != "rtl/bfp_pll.sv"]


def run(args, files, work):
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ResetError(f"{tool} not found")
    missing = [str(path) for path in files if not pathlib.Path(path).is_file()]
    if missing:
        raise ResetError(f"missing {', '.join(missing)}")
    bench = work / "reset_x_tb.v"
    bench.write_text(bench_text())
    binary = work / "reset_x.vvp"
    build_log = work / "build.log"
    run_log = work / "run.log"

    # Assertions are left to the Verilator testbench, since Icarus has no concurrent assertions.
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(binary), "-s", "reset_x_tb"]
    command += [str(path) for path in files] + [str(bench)]
    with build_log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
    if result.returncode != 0:
        unsupported = [line for line in build_log.read_text().splitlines()
                       if "sorry" in line and "ifnone" not in line]
        detail = unsupported[0] if unsupported else f"see {build_log}"
        raise ResetError(f"iverilog cannot build the design: {detail}")
    with run_log.open("w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", str(binary)], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise ResetError(f"simulation ran past {args.timeout} s, see {run_log}")
    if result.returncode != 0:
        raise ResetError(f"vvp failed, see {run_log}")
    return judge(run_log.read_text().splitlines(), run_log)


def judge(lines, run_log):
    problems = []
    counts = {}
    released = []
    start_unknown = None
    falls = None
    for line in lines:
        if line.startswith(("START", "UNKNOWN", "RELEASED", "TRAFFIC", "TIMEOUT", "FALLS")):
            print(line)
        match = re.fullmatch(r"START ([01xz]) ([01xz]) ([01xz]) ([01xz]) ([01xz]) ([01xz]+)", line)
        if match:
            start_unknown = "x" in "".join(match.groups())
        match = re.fullmatch(r"FALLS (\d+) (\d+)", line)
        if match:
            falls = (int(match.group(1)), int(match.group(2)))
        match = re.fullmatch(r"COUNT (\w+) (\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        if line.startswith("RELEASED"):
            released.append(line.split()[1])
        if line.startswith("TIMEOUT"):
            problems.append(line)
        match = re.fullmatch(r"TRAFFIC (\S+) (\d+) of (\d+) verdicts", line)
        if match and match.group(2) != match.group(3):
            problems.append(f"after {match.group(1)}: {match.group(2)} of {match.group(3)} verdicts")
    if not any(line.startswith("DONE") for line in lines):
        problems.append(f"the run did not finish, see {run_log}")
    if start_unknown is not True:
        problems.append("the run did not start from unknown outputs")
    # rst_n, ref_rst_n and the three together reset the core; the last two also take the lock away.
    if falls != (3, 2):
        problems.append(f"core_rst_n_out and pll_locked fell {falls} times, where (3, 2) are expected")
    expected = ["power-up", "rst_n", "fab_rst_n", "ref_rst_n", "together"]
    if released != expected:
        problems.append(f"reset releases seen: {', '.join(released) or 'none'}")

    print(f"{'output':<18} {'unknown samples':>15}  judged because")
    for port, reason in CONTROL_OUTPUTS.items():
        if port not in counts:
            problems.append(f"no count for {port}")
            continue
        print(f"{port:<18} {counts[port]:>15}  {reason}")
        if counts[port]:
            problems.append(f"{port} unknown in {counts[port]} samples")
    if "verdict_data" not in counts:
        problems.append("no count for verdict_data")
    else:
        print(f"{'verdict_data':<18} {counts['verdict_data']:>15}  keep bits, judged only while verdict_valid is 1")
        if counts["verdict_data"]:
            problems.append(f"verdict_data unknown in {counts['verdict_data']} valid samples")
    for port, reason in NOT_JUDGED.items():
        print(f"{port:<18} {'not judged':>15}  {reason}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="synthesized top netlist; default: the RTL of design.json")
    parser.add_argument("--lane-netlist", help="synthesized lane netlist, with --netlist")
    parser.add_argument("--work", default=str(ROOT / "build/checks/reset"), help="run folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    parser.add_argument("--self-test", action="store_true",
                        help="take the reset away from the row_ready register in a copy and expect a failure")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    source = "netlist" if args.netlist else "rtl"
    try:
        if args.self_test:
            if not args.netlist:
                raise ResetError("the self-test plants its fault in a netlist: give --netlist")
            work = work / "self_test"
            work.mkdir(parents=True, exist_ok=True)
            faulty = work / "faulty_top.v"
            plant_fault(args.netlist, faulty)
            args.netlist = str(faulty)
            problems = run(args, design_files(args, work), work)
            if not problems:
                print("RESET SELF-TEST FAIL: the planted fault was not found")
                return 1
            for problem in problems:
                print(f"problem: {problem}")
            print("RESET SELF-TEST PASS: the planted fault failed the check")
            return 0
        work = work / source
        problems = run(args, design_files(args, work), work)
    except (ResetError, scan_shift.ScanError, OSError, subprocess.TimeoutExpired) as error:
        print(f"RESET FAIL: {error}")
        return 1
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        print(f"RESET FAIL: {len(problems)} problem(s) on the {source}")
        return 1
    print(f"RESET PASS: no control output unknown after reset, on the {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
