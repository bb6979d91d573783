#!/usr/bin/env python3
"""Usage: python3 tb/mutants.py list
       python3 tb/mutants.py test NAME
       python3 tb/mutants.py apply NAME RTL_COPY_DIR

Copies of the RTL with one of the sign-off mutants that the function benches did not kill
(runs/top_mutants.rst), each for the test written to kill it (runs/mutant_survivors.rst). 'apply' copies
rtl/*.sv into RTL_COPY_DIR and edits the one file named; rtl/ itself is never written.

Sign-off draws each mutant in one instance. A mutant given with an instance here is switched on in that
instance alone: the copy gains a bit 'mutant_on', set at time 0 where %m is the instance's path in the bench,
and the edit selects the mutated expression with it. A mutant without an instance is on in every instance of
its module; the module benches have one.
"""

import glob
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# name: (file, instance or None, [(text, replacement)], test, change)
MUTANTS = {
    "m101": ("lane_counter.sv", "lta_tb.dut.u_lane5.u_regs.g_filter[7].u_hits",
             [("high_full <= (high == 16'hFFFE);",
               "high_full <= mutant_on ? !(high == 16'hFFFE) : (high == 16'hFFFE);")],
             "counters_hits", "'high == 16'hFFFE' inverted: FILTER_HITS saturates at 131,071"),
    "m106": ("lane_counter.sv", "lta_tb.dut.u_lane2.u_regs.g_filter[1].u_hits",
             [("        high_full <= (high == 16'hFFFE);\n      end\n",
               "        high_full <= (high == 16'hFFFE);\n      end else if (mutant_on) begin\n"
               "        high_full <= 1'b1;\n      end\n")],
             "counters_drop", "upper half's all-ones flag held at 1 between carries: saturates at 65,535"),
    "m107": ("lane_counter.sv", "lta_tb.dut.u_lane6.u_regs.g_filter[8].u_hits",
             [("assign carry = step & low_full;", "assign carry = mutant_on ? 1'b0 : (step & low_full);")],
             "counters_drop", "carry into the upper half lost: wraps at 65,536"),
    "m109": ("lane_counter.sv", "lta_tb.dut.u_lane4.u_regs.g_filter[9].u_hits",
             [("      high_full <= 1'b0;\n", "      high_full <= mutant_on;\n")],
             "counters_drop", "upper half's all-ones flag reset and cleared to 1: saturates at 65,535"),
    "m110": ("lane_counter.sv", "lta_tb.dut.u_lane2.u_regs.u_drop_count",
             [("low_full <= (low == 16'hFFFE);", "low_full <= mutant_on ? 1'b0 : (low == 16'hFFFE);")],
             "counters_drop", "lower half's all-ones flag never set (value after 'if (step) begin' stuck at 0): "
             "DROP_COUNT wraps at 65,536"),
    # Mutant 110 in every counter of every lane, WORD_COUNT and FILTER_HITS included: the differences that
    # counters_drop checks then hold modulo 2^16, and only its range check on DROP_COUNT catches it.
    "m110_all": ("lane_counter.sv", None,
                 [("low_full <= (low == 16'hFFFE);", "low_full <= mutant_on ? 1'b0 : (low == 16'hFFFE);")],
                 "counters_drop", "mutant 110 in every lane_counter instance"),
    # Sign-off's lane survivor 1 (high[0] stuck at 1 in the compare) in every instance: the upper half's
    # all-ones flag never sets, so a saturating counter wraps to 0 after 0xFFFF_FFFF.
    "c1": ("lane_counter.sv", None,
           [("high_full <= (high == 16'hFFFE);",
             "high_full <= ((mutant_on ? (high | 16'h0001) : high) == 16'hFFFE);")],
           "counter", "high[0] stuck at 1 in 'high == 16'hFFFE': a saturating counter wraps after 0xFFFF_FFFF"),
    "m14": ("top_fmt_round_robin.sv", None,
            [("assign masked = request & after_last;",
              "assign masked = request & (mutant_on ? (after_last & ~(N'(1) << 5)) : after_last);")],
            "round_robin", "after_last[5] stuck at 0: the sixth requester is served only when the pointer wraps"),
    "m22": ("top_timestamp.sv", None,
            [("  logic        high_carry;    // low_count and middle_count are at 0xFFFF\n",
              "  logic        high_carry;    // low_count and middle_count are at 0xFFFF\n"
              "  logic [15:0] high_q;\n"
              "  assign high_q = mutant_on ? (high_count & ~16'h0800) : high_count;\n"),
             ("high_count <= high_count + 16'd1;", "high_count <= high_q + 16'd1;"),
             ("assign timestamp = {high_count, middle_count, low_count};",
              "assign timestamp = {high_q, middle_count, low_count};")],
            "timestamp", "high_count[11] stuck at 0: bit 43 of the timestamp never rises"),
    # Release 1.2's filter crossing (runs/rtl_faults_1_2.rst). Sign-off's lane survivor 0 and, for the
    # synchronized enable, lane survivor 6 (its q stuck at 1) and top survivor 3 (its stage1 stuck at 1, the
    # same from the second edge after reset on). The filter's module bench brings its own lta_sync, so both
    # are written as the enable that the filter takes from it.
    "f0": ("lane_filter.sv", None,
           [("assign match = active & enable & compare_write",
             "assign match = (mutant_on ? 1'b1 : (active & enable)) & compare_write")],
           "filter", "'active & enable' stuck at 1 in the match: a disabled filter keeps matching"),
    "f6": ("lane_filter.sv", None,
           [("assign enable = loaded[0] & enable_synced;",
             "assign enable = loaded[0] & (mutant_on ? 1'b1 : enable_synced);")],
           "filter", "the enable's own synchronizer stuck at 1: a disable acts only through the handshake"),
    # Sign-off's lane survivor 15: the read side's status as the write side sees it held at 1, so the write
    # side accepts words while the read side is still in reset.
    "e15": ("lane_eb.sv", None,
            [("    .d     (read_status_n),\n", "    .d     (mutant_on ? 1'b1 : read_status_n),\n")],
            "eb", "u_read_ready_sync.d stuck at 1: words are written while the read side is in reset"),
    # Later sign-off lane survivors, each in the instance of lane 0 that sign-off drew. l23 gives the same
    # tags as the original: a hit in a cycle without compare_write is never written to the elastic buffer.
    "l0": ("lane_filter.sv", "lta_tb.dut.u_lane0.g_filter[0].u_filter",
           [("assign match = active & enable & compare_write",
             "assign match = (mutant_on ? 1'b1 : (active & enable)) & compare_write")],
           "filter_disable", "'active & enable' stuck at 1 in the match of filter 0"),
    "l16": ("lane_eb.sv", "lta_tb.dut.u_lane0.u_eb",
            [("    .d     (read_status_n),\n", "    .d     (mutant_on ? 1'b1 : read_status_n),\n")],
            "filter_disable", "u_read_ready_sync.d stuck at 1: words are written while the read side is in reset"),
    "l23": ("lane_filter.sv", "lta_tb.dut.u_lane0.g_filter[5].u_filter",
            [("assign match = active & enable & compare_write",
              "assign match = active & enable & (mutant_on ? 1'b1 : compare_write)")],
            "filter_disable", "compare_write stuck at 1 in the match of filter 5"),
    # After an elastic-buffer reset of an odd number of core_clk cycles lane 0 seems to have delivered a
    # word, so its next buffer reset flags a break without one.
    "l11": ("lane_out.sv", "lta_tb.dut.u_lane0.u_out",
            [("delivered <= delivered & reset_seen;",
              "delivered <= mutant_on ? ~(delivered & reset_seen) : (delivered & reset_seen);")],
            "deskew_rx_resets", "'delivered & reset_seen' inverted: delivered toggles through a buffer reset"),
}


def apply(name, out_dir):
    file, instance, edits, _, change = MUTANTS[name]
    os.makedirs(out_dir, exist_ok=True)
    for path in glob.glob(os.path.join(out_dir, "*.sv")):
        os.remove(path)
    for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")):
        shutil.copy(path, out_dir)
    path = os.path.join(out_dir, file)
    source = open(path).read()
    header_end = source.find("\n);\n")
    if header_end < 0:
        sys.exit("%s: no end of the port list" % file)
    if instance is None:
        switch = "  bit mutant_on;\n  initial mutant_on = 1'b1;  // mutant %s in every instance\n" % name
    else:
        switch = ("  bit mutant_on;\n  initial mutant_on = ($sformatf(\"%%m\") == \"%s\");  // mutant %s\n"
                  % (instance, name))
    source = source[:header_end + 4] + switch + source[header_end + 4:]
    for text, replacement in edits:
        if source.count(text) != 1:
            sys.exit("%s: expected one '%s', found %d" % (file, text, source.count(text)))
        source = source.replace(text, replacement)
    open(path, "w").write(source)
    print("mutant %s: %s, %s (%s)" % (name, file, change, instance or "every instance"))


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "list":
        for name, (file, instance, _, test, change) in MUTANTS.items():
            print("%-9s %-14s %-24s %s: %s" % (name, test, file, instance or "every instance", change))
    elif len(sys.argv) == 3 and sys.argv[1] == "test" and sys.argv[2] in MUTANTS:
        print(MUTANTS[sys.argv[2]][3])
    elif len(sys.argv) == 4 and sys.argv[1] == "apply" and sys.argv[2] in MUTANTS:
        apply(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
