Shift timing of the lanes' rx chains
====================================

``top-signoff-2`` failed output hold in shift on the eight scan outputs
of the lanes' rx chains::

    output_hold/shift/SS  -0.325 ns  scan_out[0], scan_out[2], ... scan_out[14]

Diagnosis
---------

In shift each lane's rx_clk registers run on scan_clk, which reaches
them through the top's scan_clk tree (about 0.5 ns at SS to the lanes'
``scan_clk`` pins) and the lane's own clock mux. The lane's timing view
is written in functional mode and times the rx chain from its ``rx_clk``
pin. The top's shift constraints declared ``scan_clk`` on the ``rx_clk``
ports as well, so the chain launched from the port at time 0 plus the
port buffer, about 0.5 ns earlier than in the layout, while its output
was checked against the scan ports' registers at the mean arrival of
scan_clk (0.69 ns at SS).

Three ways were tried on ``top-route-3`` with sign-off's SS parasitics
(openroad sessions under ``build/``, not committed):

.. list-table::
   :header-rows: 1

   * - constraint at each lane's ``rx_clk`` pin
     - ``scan_out[0]`` output hold, SS
     - outcome
   * - ``scan_clk`` on the ``rx_clk`` ports (``top-signoff-2``)
     - -328 ps
     - launches 0.5 ns early
   * - generated clock from ``scan_clk``, no latency of its own
     - -328 ps
     - no path from ``scan_clk`` reaches the pin (STA-1062), so it gets no latency
   * - generated clock, source latency from the arrival at the lane's ``scan_clk`` pin
     - +172 ps
     - sign-off refuses it: a source latency on a generated clock replaces the measured one
   * - clock of ``scan_clk``'s period on the pin, source latency from the arrival at the lane's ``scan_clk`` pin
     - +294 ps (new lane views)
     - kept

Fix
---

``constraints/lta_top.shift.sdc`` now creates ``scan_clk_rx_N`` on each
lane's ``rx_clk`` pin, with scan_clk's period, edges and uncertainty,
once the tree is built. Its early and late source latency is scan_clk's
early and late arrival at the same lane's ``scan_clk`` pin, measured in
the session at the corner being timed. The ``rx_clk`` ports are unused
in shift and take the scan budget like the other functional inputs.
``signoff/lta_top.toml`` gives the new clocks an entry of their own
(10 ns, 8 and 300 ps). In a flat netlist the lanes are hierarchical, the
section is skipped, and scan_clk reaches the rx registers through the
muxes themselves, so ``make flat-timing`` times the circuit as built.

What the model leaves out: inside the lane scan_clk passes an AND gate
with ``test_mode`` before the mux's OR input, which the ``rx_clk`` pin's
path does not. The lane's rx chains therefore launch about one gate
delay later than sign-off assumes, which favours hold at their outputs
and costs the same at their inputs. Flat timing covers both.

Result
------

See ``runs/top_signoff_3.rst``.
