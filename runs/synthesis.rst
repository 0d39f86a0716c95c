Synthesis and the scoreboard size
=================================

Synthesis runs through OpenROAD-flow-scripts at the WC corner (SS, 0.63 V,
100 C) with LVT first and SLVT, an empty adder map, ``-noabc`` in the Yosys
script and DFFHQx4 barred, so that every flop maps to DFFHQN and has a scan
twin. The ABC target is 1176 ps.

Cell counts
-----------

Logic counts every mapped gate that is not a buffer, inverter, flop, clock gate,
tie cell or macro. SLVT is the share of all cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Cells
     - Logic
     - Buffers and inverters
     - Flops
     - Cell area (um2)
     - SLVT
   * - S32a (first synthesis)
     - 32
     - 57,226
     - 32,351
     - 8,219
     - 16,437
     - 9,029
     - 15.6%
   * - S24
     - 24
     - 53,934
     - 30,565
     - 7,577
     - 15,581
     - 8,582
     - 15.6%
   * - S32b
     - 32
     - 56,155
     - 31,851
     - 7,632
     - 16,453
     - 9,006
     - 13.5%
   * - S40
     - 40
     - 59,849
     - 34,098
     - 8,031
     - 17,493
     - 9,621
     - 15.2%

Each run also holds 207 ICGx1 clock gates and the ten register-file macros
(2,809 um2), which the cell area leaves out. S32a read the RTL as it first
landed; S24, S32b and S40 read a later version, so only those three compare
with each other. Eight scoreboard entries are worth about 3,000 cells and 950
flops.

The synthesized cells come to about 9,000 um2, against the 6,400 um2 that the
plan expected, so the 52% outline is 126.8 x 180.1 um rather than 100 x 180 um.

Choice of entry count
---------------------

Every allowed size lies above 50,000 instances before taps, port buffers,
spares and repair are added (P1 placed 64,966 instances from S32a), so the
count nearest 50,000 is the smallest, 24 entries. At 24 the placed design
should come to about 61,000 instances. The size is set by the RTL parameter,
and synthesis was tried at 24 and 40 by a top-level parameter override only.

Nets kept for the respin
------------------------

``scripts/check_respin_nets.tcl`` on the S32b netlist::

   note forward_s: u_scoreboard.forward_s is a loadless alias driven by _91583_/Y
   ok   forward_s: 1 driver (_55335_/Y), 3 loads
   ok   u_scoreboard.same_source_s: 1 driver (_88308_/Y), 2 loads
   note hold_s: u_scoreboard.hold_s is a loadless alias driven by _91584_/Y
   ok   hold_s: 1 driver (_89996_/Y), 3 loads
   FAIL u_scoreboard.fence_in_s: 1 driver (_91506_/Y), 0 loads
   ok   u_scoreboard.scoreboard_full: 1 driver (_56299_/Y), 2 loads
   ok   u_axi_regs.status_write_strobe: 1 driver (_56387_/Y), 3 loads
   ok   u_axi_regs.status_bit7_read_select: 1 driver (_89974_/Y), 0 loads

``fence_in_s`` survives as a net but feeds nothing: ABC rebuilt its function
for each consumer, so the respin would have no single net to cut. The keep
attribute on a wire does not stop that. ``forward_s`` and ``hold_s`` are kept at
two levels of hierarchy and come out as two nets joined by a buffer, which is
harmless but leaves a dangling buffer each. The bit-7 read select has no load in
A0 by design. The ``fence_in_s`` failure stays open until the RTL holds the net
behind a cell that synthesis cannot see through.
