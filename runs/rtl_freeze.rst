RTL freeze
==========

The RTL of Waxwing-OE is frozen at commit ``4a1d877``, the last commit that
changes ``rtl/``. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and the commit message gives it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Frozen commit
     - ``4a1d877`` (RTL: one credited output buffer module)
   * - ``SCOREBOARD_ENTRIES``
     - 24 (``runs/synthesis.rst``)
   * - Synthesized cells
     - 49,508, of which 10 register-file macros
   * - Synthesized area
     - 10,939.6 um2 in Yosys, of which 2,809.0 um2 are macros
   * - Area that sizes the outline
     - 8,187.7 um2 of cells and 2,809.0 um2 of macros, read by
       ``flow/floorplan.tcl`` from the netlist in the database
   * - Starting utilization
     - 52.0%
   * - Core
     - 117.504 x 180.090 um, 21,161.3 um2
   * - Die
     - 119.664 x 182.250 um, 21,809.0 um2

The figures come from run L2, which ran ``make signoff`` in a clean checkout
of commit ``9bb451c``. Its synthesis log reports the cell count and the Yosys
area, and its floorplan log the outline::

   Chip area for top module '\waxwing': 10939.556020
   Outline: cells 8187.7 um2, macros 2809.0 um2, core 117.50 x 180.09 um (52.0%)
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 119.664 182.250 ) um
   [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 118.584 181.170 ) um

The core height is set by the two macro columns and the south strip, so the
52% target moves only the width. The die adds 1.08 um on each side for the
pin margin.

What the last changes before the freeze were, and why:

- The credited output buffer of the east and west pins became one module
  (``waxwing_credit_buffer``), because the duplicates report listed the two
  copies. Ports and cycle behaviour are unchanged (design 14 of 14, bench 15
  of 15, mutants 30 of 30 and 19 of 20 in control logic).
- ``scan_out`` after reset and the respin reserve were fixed in the flow, not
  in the RTL (``runs/l2_signoff.rst``).

CI runs the coverage check with the bench and the mutants from this commit on.
