G1: gate-level checks on the clock-tree netlist
===============================================

Both of our own gate-level scripts ran on the netlist written from
``4_cts.odb`` of run L1 (after scan stitching, the clock tree and repair). The
netlist was written with ``scripts/scan_shift_sim.tcl``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift_sim.py`` (Verilator, two threads)
     - PASS: 16 chains of 119 to 1,055 flops, 15,937 of 15,937 scan flops on
       chains, 199 clock gates held open by ``scan_enable``, 2,174 shift
       cycles and 18,863 bits compared, 155 s
   * - ``scripts/xcheck_sim.sh`` (Icarus, four-state)
     - FAIL: every handshake output is known after reset, but ``scan_out[0,1,
       8-13,15]`` stay unknown in all 72 sampled cycles

The scan shift run reports the four synchronizer flops as the only flops on no
chain::

   scan: note: 4 plain flops or latches, not on any chain: u_axi_reset_sync.stage1_n$_DFF_P_, ...

The four-state failure comes from the chain order. Those chains end on data
flops that have no reset, so ``scan_out`` shows an unknown value until the
first write reaches that flop. Ending every chain on a flop with a synchronous
reset cures it without new logic. The item stands in ``signoff/pending`` until
the stitching is changed.

Each script was seen to fail on a bad input: the four-state check on a copy of
the synthesized netlist with ``u_axi_regs.b_valid`` stripped of its reset
(``make check-xcheck-negative``), and the scan check on a copy with the scan
inputs of two flops on different chains swapped (``make check-scan-negative``).
