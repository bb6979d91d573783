Lane inputs timed against the pin, and a quieter clock root
============================================================

Runs ``lane-cts-5`` to ``lane-signoff-5`` rebuild the lane from the
floorplan with three changes that ``top-signoff-1`` and the idle power
run called for.

Lane inputs against the rx_clk pin
----------------------------------

The top reads the lane through its timing view and times ``rx_data`` and
``rx_valid`` against the lane's ``rx_clk`` pin. The lane had timed them
against the mean arrival at its own registers, so its view asked the top
for the lane's whole rx_clk tree as hold, and ``top-signoff-1`` missed
hold by 0.101 ns at FF on all 264 lane inputs. The lane's constraints
now count these inputs from the pin, and ``signoff/lta_lane.toml`` says
``against = "pin"`` for them. The lane's own hold repair then covers its
tree::

    0 |       0 |       0 |  +0.0% | -312.410 | -10971.769 | u_intake/data_first[20]$_DFF_P_/D
    final |   0 |    1287 |  +4.3% |   10.002 |      0.000 | ...

``lane-cts-5`` put 77 of those delay cells between an input port and its
port buffer, because hold repair inserts at the driver, which for an
input is the port. ``flow/scripts/cts.tcl`` now marks the nets from the
input ports to their buffers as not to be touched, and the mark stays in
the database for the repair after global routing. ``lane-cts-6`` leaves
only the three clock ports without a buffer.

Delay chains at the clock root
------------------------------

An idle power breakdown of ``lane-route-4`` (TT, the idle window of the
bench) showed 12 ``delaybuf`` cells of the tree builder at the core_clk
root, each a ``BUFx12`` at 7.7 uW, and 7 more at the rx_clk root: about
120 uW of the lane's 616 uW in idle, all ahead of the root gates. Into a
single buffer input a ``BUFx2`` has about the same delay (16.9 ps against
17.7 ps at TT) for a sixth of the internal energy. The tree stage now
swaps every ``delaybuf`` to ``BUFx2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - figure (flow, after the tree, SS)
     - lane-cts-4
     - lane-cts-6
   * - core_clk insertion
     - up to 327.3 ps
     - 263.8 to 296.3 ps
   * - core_clk skew
     - 54.1 ps
     - 32.4 ps
   * - rx_clk skew
     - 52.3 ps
     - 45.8 ps

Slew at sign-off
----------------

``lane-signoff-3`` (on ``lane-route-6``) passed all 39 slack items but
failed electrical on one net::

    u_regs/_2722_/B1     0.320000    0.331532   -0.011532 (VIOLATED)

``u_regs/net1099`` is a ``BUFx8`` with 71 loads whose slew the global
route's estimate had passed. Repair at global route now holds slews 10%
under the limit (``flow/scripts/route.tcl``). ``lane-route-7`` routed
clean, and ``lane-signoff-4`` passed electrical except for the pending
row of the two scan ports, which the rebuild had fixed, so the row was
removed and the run repeated as ``lane-signoff-5``.

Still open
----------

The lane's idle power ratio is measured again on ``lane-route-7`` (see
the table of runs). ``lane-signoff-3`` and ``lane-signoff-4`` were
stopped once their electrical result was known. The rest of their
checks did not run.
