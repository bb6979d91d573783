Top synthesis with the lane as a black box
==========================================

The top is synthesized with ``lta_lane`` as a black box, so that the lane
is placed eight times from its own views.

The first run (``top-synth-1``) stopped in elaboration::

    37. Executing SLANG frontend.
    ERROR: Design elaboration failed; see full log for details

The frontend elaborates every module it is given, the lane's wrappers
among them, and ``lta_ram_eb`` names ``fakeregfile_64x64``, which only the
lane's configuration listed. We added that register file's Liberty to the
top's ``ADDITIONAL_LIBS``. It leaves no cell in the top netlist.

The second run (``top-synth-2``) synthesized, but the early sign-off run
could not read its netlist::

    [ERROR STA-0171] build/lta_top/1_synth.v line 15882, syntax error

The frontend had carried the lane body's generate variable over to the
black box as a parameter (``lta_lane #(.i(...)) u_lane0``). We now give the
top only the lane's port list, which ``flow/scripts/synth.sh`` cuts from
``rtl/lta_lane.sv`` into the build folder, and leave the lane bodies out
of the top's sources.

Size
----

The third run (``top-synth-3``) gave 32,712 cells and the RTL of the day
(``top-synth-4``) gives 33,205, about twice the planned 16,000 (the
sign-off ceiling counts 1.5 times the locked 32,000, buffers aside). Most
of it is the formatter:

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells each
   * - ``top_formatter``
     - 1
     - 13,710
   * - ``top_deskew``
     - 4
     - 1,970
   * - ``top_apb``
     - 1
     - 1,279
   * - ``top_sequencer``
     - 1
     - 822
   * - ``top_timestamp``
     - 1
     - 265
   * - ``top_link_state``
     - 4
     - 206

About 8,400 cells sit in ``lta_top`` itself (the lane input registers, the
configuration bus, clock gates and synchronizers), and about 4,900 of all
cells are buffers from synthesis. The top floorplan is sized from this
area at 52%, so the core grows with it; the size is for the RTL to bring
down.
