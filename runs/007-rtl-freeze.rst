Runs 12 and 13: the second timing round and RTL freeze
======================================================

Run 12 is the flow on the second round of RTL timing work (front end: metadata waits compared per stream, late
choices moved to the ends of the stage-2 selects, credits chosen after their registers; guard path: stage-5
trees over 64 bits, three copies of the masked data and of the stage 8 and 9 values, a stage-7 value without a
final select). The testbench gives the same results as on run 10's RTL: ten runs pass and the two eviction runs
miss only latency. Run 12 also took ``test_mode`` out of case analysis in the flow, so that repair buffers its
net to the clock gates' test inputs, where the first sign-off run had found slews of up to 1.59 ns. Leaving it
wholly untimed left the gates' test inputs as 394 unconstrained endpoints, so run 13 leaves only its setup
untimed, as for ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 10
     - Run 12
     - Run 13
   * - Synthesized cells (registers)
     - 140,163 (34,468)
     - 144,656 (37,515)
     - 144,656 (37,515)
   * - Placed WNS / TNS
     - -169.1 ps / -70.2 ns
     - -66.8 ps / -23.5 ns
     - -66.8 ps / -23.5 ns
   * - After the clock tree
     - -193.8 ps
     - -192.0 ps
     - -192.6 ps
   * - Routed and extracted WNS / TNS
     - -145.3 ps / -177.7 ns
     - -180.2 ps / -244.8 ns
     - -174.1 ps / -206.0 ns
   * - Hold after extraction
     - +1.1 ps
     - +0.9 ps
     - +1.5 ps
   * - Unconstrained endpoints
     - 0
     - 394
     - 0
   * - Cells after layout, SLVT
     - 186,681, 12.4%
     - 196,051, 7.3%
     - 196,176, 7.5%

Placed timing came within 67 ps of the period, against the aim of about 34 ps, but the clock tree takes about
125 ps of it back, where in run 10 it took 25 ps. The tree builder clocks the clock gates and SRAMs 90 to 150 ps
ahead of their registers, and the extra register copies of this round sit behind gates. Run 11 showed that
moving the SRAM clocks alone does not pay. The routed slack of the two runs of the same netlist differ by 6 ps.

Sign-off timing on run 10's layout (``signoff run --only slack,electrical,clocks``) read -140.2 ps of setup at
SS, against the flow's -145.3 ps, with hold met at every corner in both modes:

.. code-block:: text

   fail setup/func/SS: -0.14019 ns (at least 0), u_ingress.context_row[104]$_DFFE_PP_/QN to
        u_mdi_buffer.count_plus_one[5]$_DFF_P_/D; 3757 of 73630 endpoints miss, by 138.4 ns in all
   fail output_setup/func/SS: -0.020483 ns (at least 0), u_core_reset_sync.stage_two$_DFF_P_/QN to mdo_valid
   fail slew/func/SS: 25 pins over; worst u_realign.u_place_window_gate.u_cell/SE 0.9516 ns (at most 0.32)

RTL freeze
----------

The RTL was frozen at commit d4bc0da, the RTL of runs 12 and 13. The outline was fixed from run 13's sizing of
the frozen netlist: a base core of 341.712 x 213.570 um, a base die of 346.032 x 217.890 um, 58.3% utilization on
the scan-swapped netlist in the base outline and 63.4% computed for the revised one (``doc/floorplan.rst``). The
fixed outline gives the same floorplan as run 13's sizing.

Unchecked
---------

No full sign-off run was made on the frozen layout. Coverage and mutants cannot run while the eviction runs fail.
The revised outline has not been laid out.
