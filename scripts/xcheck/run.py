#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py : four-state check of the control outputs
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
SEQ_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
SRAM_MODEL = os.path.join(ROOT, "tb/fakeram7_64x28.v")
TESTBENCH = os.path.join(ROOT, "scripts/xcheck/xcheck_tb.v")

# The CTRL register without its reset. HOLD then stays unknown until the
# first CTRL write, and so does every copy of it that clk_dsp receives.
BROKEN_FILE = "dfe_ahb_regs.v"
BROKEN_FROM = """    if (!hresetn) begin
      hold  <= 1'b1;
      decim <= 2'd0;
    end else if (ctrl_go) begin"""
BROKEN_TO = """    if (ctrl_go) begin"""


def fail(text):
    print("XCHECK FAIL: " + text)
    sys.exit(1)


def rtl_sources(out, broken):
    sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.v")))
    if broken:
        original = os.path.join(ROOT, "rtl", BROKEN_FILE)
        with open(original) as handle:
            text = handle.read()
        if BROKEN_FROM not in text:
            print("broken copy is unchanged")
            sys.exit(2)
        copy = os.path.join(out, BROKEN_FILE)
        with open(copy, "w") as handle:
            handle.write(text.replace(BROKEN_FROM, BROKEN_TO))
        sources[sources.index(original)] = copy
        print("broken: %s without the reset of CTRL (hold, decim)" % BROKEN_FILE)
    return sources + [os.path.join(CELLS, SEQ_FILE), os.path.join(CELLS, "asap7sc7p5t_AO_RVT_TT_201020.v"),
                      os.path.join(CELLS, "asap7sc7p5t_INVBUF_RVT_TT_201020.v")]


# Every Vt takes the RVT model, which is the only one the kit provides. The
# flop models get a 20 ps clock-to-output delay, so that a flop behind more
# clock buffers than its neighbour never samples the neighbour's new value.
def netlist_sources(out, netlist):
    with open(netlist) as handle:
        text = handle.read()
    netlist_file = os.path.join(out, "netlist_rvt.v")
    with open(netlist_file, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text))
    with open(os.path.join(CELLS, SEQ_FILE)) as handle:
        models = handle.read()
    models, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.02) (\2, \3);", models, flags=re.M)
    if count == 0:
        fail("no flop output found in " + SEQ_FILE)
    seq_file = os.path.join(out, "seq_delayed.v")
    with open(seq_file, "w") as handle:
        handle.write(models)
    return [netlist_file, seq_file] + [os.path.join(CELLS, name) for name in CELL_FILES]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--out", default=os.environ.get("XCHECK_OUT", os.path.join(ROOT, "build/xcheck")))
    parser.add_argument("--broken", action="store_true")
    args = parser.parse_args()

    if args.netlist and args.broken:
        fail("--broken applies to the RTL only")
    view = "netlist" if args.netlist else "broken" if args.broken else "rtl"
    out = os.path.join(args.out, view)
    os.makedirs(out, exist_ok=True)

    if args.netlist:
        if not os.path.exists(args.netlist):
            fail("no netlist " + args.netlist)
        sources = netlist_sources(out, os.path.abspath(args.netlist))
    else:
        sources = rtl_sources(out, args.broken)

    image = os.path.join(out, "xcheck_tb.vvp")
    started = time.time()
    with open(os.path.join(out, "iverilog.log"), "w") as log:
        result = subprocess.run(["iverilog", "-g2005", "-o", image, "-s", "xcheck_tb", TESTBENCH, SRAM_MODEL] + sources,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("iverilog exited with %d, see %s/iverilog.log" % (result.returncode, out))
    compiled = time.time()

    log_file = os.path.join(out, "xcheck.log")
    with open(log_file, "w") as log:
        result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT)
    finished = time.time()
    with open(log_file) as handle:
        text = handle.read()
    print(text, end="")
    print("%s: compile %.0f s, run %.0f s" % (view, compiled - started, finished - compiled))
    if result.returncode != 0:
        fail("vvp exited with %d" % result.returncode)
    if not re.search(r"^XCHECK PASS$", text, re.M):
        if not re.search(r"^XCHECK FAIL", text, re.M):
            fail("the testbench ended without a result")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        fail("%s: %s" % (type(error).__name__, error))
