First flat timing across the hierarchy
======================================

``make flat-timing`` reads the top's and the lane's final netlists and
sign-off parasitics into one timer, one session per mode and corner. Its
first run on ``top-signoff-1`` and ``lane-signoff-2`` annotated almost
nothing::

    306,638 net names of the top's SPEF not found

Cause
-----

The sign-off SPEFs declare ``*DIVIDER |``, and the script set the
timer's divider to match. The flat nets are escaped identifiers in both
netlists (``\u_link3/_063_``), while the SPEF writes them with a plain
slash (``u_link3/_063_``). With ``|`` as the divider the slash was an
ordinary character, and the lookup only escapes the current divider, so
it never tried the escaped slash. With the default divider the reader
first looks for an instance ``u_link3``, fails, and then matches the
escaped name. A small netlist and SPEF pair showed the same.

``scripts/flat_timing.tcl`` now leaves the divider alone, counts the
loaded drivers, and fails unless every one of them is annotated and every
SPEF name is found. A copy of the lane's SPEF with one net renamed fails
the run (``52 names ... under u_lane0 not found``).

Figures
-------

On ``top-route-1`` with ``lane-route-4``, every run annotated 213,944 of
213,944 loaded nets. Limits: lane skew 80 ps, skew across the hierarchy
100 ps, insertion 600 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - skew in a lane (ps)
     - skew across the hierarchy (ps)
     - insertion (ps)
   * - func SS
     - -51.3 (``u_lane7/u_regs/access_wdata[14]``)
     - 31.9
     - 82.7 to 92.0
     - 218.5
     - 698.2
   * - func TT
     - 111.9
     - 18.1
     - 55.5 to 60.5
     - 152.5
     - 517.1
   * - func FF
     - 227.4
     - 4.8
     - 39.9 to 44.8
     - 117.2
     - 416.2
   * - shift SS
     - 0.0
     - -579.1 (``scan_out[19]``)
     -
     -
     -
   * - shift TT
     - 0.0
     - -507.1
     -
     -
     -
   * - shift FF
     - 0.0
     - -454.5
     -
     -
     -

The flat run sees what the top's view-based run hides: the top's column
leaves and the lanes' trees land far apart at SS, and a configuration
bus path into lane 7 misses setup by the same amount. The shift misses
are the outputs against the mean scan_clk arrival, which the top's
scan_clk tree of ``top-cts-11`` addresses. The SS, TT and FF SPEFs that
sign-off writes are identical, since ASAP7 has one set of extraction
rules, so only the cells change between corners.
