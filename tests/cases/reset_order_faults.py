#!/usr/bin/env python3
"""Planted one-line RTL faults for the reset-order testbench (tb/reset_order_tb.sv).

    reset_order_faults.py NAME OUTDIR

writes OUTDIR/<the RTL file> with the fault planted, OUTDIR/files.txt with the design's RTL files in design.json's
order with the faulty copy in place of the original, and OUTDIR/expect.txt with a part of the line that the
testbench must print for the fault. The original statement must occur exactly once in its file.
"""
import json
import sys
from pathlib import Path

# name: (file, statement, replacement, what the testbench prints)
FAULTS = {
    # req_ready's register keeps its power-up value through the core reset
    "ready_reset_lost": ("rtl/tlu_request_queue.sv", "ready_q <= 1'b0;", ";", "req_ready 1 fill_tready 0"),
    # fill_tready's register keeps its power-up value through the core reset
    "fill_tready_reset_lost": ("rtl/tlu_fill_engine.sv", "fill_tready <= 1'b0;", ";", "req_ready 0 fill_tready 1"),
    # rsp_valid's register keeps its power-up value through the core reset
    "rsp_valid_reset_lost": ("rtl/tlu_response_regs.sv", "valid_q <= 1'b0;", ";", "rsp_valid 1"),
    # apb_pready's register keeps its power-up value through the APB reset
    "apb_pready_reset_lost": ("rtl/tlu_apb_regs.sv", "apb_pready <= 1'b0;", ";", "apb_pready 1"),
    # fill_tready never opens after the reset
    "fill_tready_stuck_closed": ("rtl/tlu_fill_engine.sv", "fill_tready <= ~tail_valid_next & ~accept_block;",
                                 "fill_tready <= 1'b0;", "fill_tready 0 after 300 ns"),
}


def main() -> int:
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        print(f"usage: reset_order_faults.py {{{','.join(FAULTS)}}} OUTDIR", file=sys.stderr)
        return 2
    source, old, new, expect = FAULTS[sys.argv[1]]
    outdir = Path(sys.argv[2])
    text = Path(source).read_text()
    if text.count(old) != 1:
        print(f"error: '{old}' occurs {text.count(old)} times in {source}, not once", file=sys.stderr)
        return 1
    outdir.mkdir(parents=True, exist_ok=True)
    faulty = outdir / Path(source).name
    faulty.write_text(text.replace(old, new))
    files = json.loads(Path("design.json").read_text())["files"]
    if source not in files:
        print(f"error: {source} is not among design.json's files", file=sys.stderr)
        return 1
    (outdir / "files.txt").write_text(" ".join(str(faulty) if f == source else f for f in files) + "\n")
    (outdir / "expect.txt").write_text(expect + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
