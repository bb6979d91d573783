Top clock leaves left at their branch point
===========================================

``top-signoff-8`` failed the clock slew at TT on one trace_clk leaf::

    clocks: slew at TT 65.5 ps against 60 ps
      u_formatter/u_read/read_gray[7]$_SDFFE_PN0P_/CLK        65.5 ps
      u_formatter/u_read/sent_pointer[6]$_SDFFE_PN0P_/CLK     65.4 ps
      ... 14 registers, all on clknet_4_0__leaf_trace_root_clk

Cause
-----

The leaf buffer ``clkbuf_4_0__f_trace_root_clk`` (BUFx12) stood at
(370.6, 203.0) um, next to its parent ``clkbuf_3_0_0_trace_root_clk``
and to its sibling leaf, while its 17 registers lie between x = 346.1
and 353.4 um and y = 183.9 and 187.9 um. It was 38 um from their centre,
and the register slews came from that wire. The tree stage's database
shows the same position, so the tree builder placed it there, and no
later stage moved it. A faster flavour of the buffer left 64.2 ps and a
BUFx16f 63.4 ps on the same wires (``top-signoff-8`` record).

Over the whole top, on the tree stage's database of ``top-route-5``
(distance from each leaf buffer's origin to the centre of its loads'
origins, 581 leaves)::

    37.6 um  clkbuf_4_0__f_trace_root_clk     17 loads, spread 11.3 um
    29.0 um  clkbuf_4_1__f_trace_root_clk     11 loads, spread 36.5 um
    27.7 um  clkbuf_4_7__f_column_clk[0]       8 loads, spread 44.6 um
    22.5 um  clkbuf_4_5__f_trace_root_clk     13 loads, spread  8.0 um
    21.7 um  clkbuf_4_4__f_trace_root_clk     13 loads, spread  7.3 um
    over 10 um: 24 leaves; over 20 um: 5

Fix
---

The top's tree stage now moves every leaf buffer that stands more than
20 um from the centre of its loads to that centre, before the pads are
legalized (``flow/scripts/cts_top.tcl``, section LEAF BUFFERS). It
measures from the buffer's centre, straight after the tree builder and
before legalization, and moved four leaves on this placement (the fifth
of the list above, measured on the stage's final database, was under
20 um there)::

    Leaf clkbuf_4_7__f_column_clk\[0\] moved 27.3 um to the centre of its 8 loads
    Leaf clkbuf_4_0__f_trace_root_clk moved 35.6 um to the centre of its 17 loads
    Leaf clkbuf_4_1__f_trace_root_clk moved 27.7 um to the centre of its 11 loads
    Leaf clkbuf_4_5__f_trace_root_clk moved 21.3 um to the centre of its 13 loads
    Leaf buffers moved: 4

Trial
-----

``cts-trial-1`` ran the tree stage with the change on a copy of the
build of ``top-route-5``, and then the route. Against ``top-route-5``'s
tree stage, the trace_clk spread at FF fell from 12.0 to 9.6 ps, the
column_clk[0] leaf's mean latency rose by 0.7 ps at SS, and every other
line of the stage's clock report is unchanged. After the route (0
violations), the flow's extraction at TT gives these clock slews at
register pins::

    before (top-signoff-8)                          after (cts-trial-1, route)
    65.5 ps  u_formatter/u_read/read_gray[7]        35.7 ps  lane_idle_seen[4]
                                                    35.6 ps  u_link0/lock_a

Macro clock pins and the lanes' core_clk pins, which the check does not
count as registers, read as before (``u_deskew0`` rclk 124.9 ps in both),
and the ECO stage's lane drivers follow on the lane pins.

The release run rebuilds the top with this stage from a clean checkout.
