Timing study of release 1.2 at 6.667 ns
=======================================

The first run of the 150 MHz grade. It changes no layout: the routed layout of release 1.2 (the ECO layout of
run closure_1_2, ``build/eco/flow/5_final.def``) is timed again with core_clk at 6.667 ns, with the sign-off
constraints of each mode (``constraints/func.sdc`` and ``constraints/shift.sdc`` with ``CORE_PERIOD=6.667``) and
the parasitics that sign-off extracted from that layout in the closure run of release 1.2. Each mode and corner
runs in a session of its own, and every endpoint is put into one path class (run g150_study: ``make g150-study``
with ``scripts/timing_study.tcl``, on the build of closure_1_2).

As a check of the method, the same study at 8.70 ns gave the key bank read at +2.008 ns and the hold into the
macros at +0.198 ns (slow), sign-off's own figures for release 1.2.

Classes
-------

First match wins: shift (every path in scan shift), asynchronous (recovery and removal at reset pins), crossings
(launch and capture clocks differ; this takes the scan_in port of the chain that starts in the hclk domain),
port paths, key bank reads (from a key bank macro), other macro reads (ciphertext and error buffers), into macros
(address, data, mask and enable pins), Horner loop (from and to the evaluation array), key equation (from or to
the key-equation unit, its broadcasts included), and the other register-to-register paths by the capture
register's unit.

Setup at the slow corner, func mode
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst slack (ns)
     - TNS (ns)
     - Worst path
   * - key bank reads
     - 256
     - 64
     - -0.025
     - -1.067
     - u_key_bank1.u_macro A_DOUT to u_key_bank1.dout_q
   * - u_reg_if registers (core_clk counters)
     - 371
     - 0
     - +0.349
     - 0
     - u_ctrl.sent_reject to reject_count[31]
   * - port paths
     - 315
     - 0
     - +0.425
     - 0
     - err_tready to u_ctrl.sent_reject
   * - key equation
     - 9,774
     - 0
     - +0.460
     - 0
     - u_keyeq.pass[1] to load_extra[2]
   * - crossings
     - 92
     - 0
     - +0.075
     - 0
     - scan_in[7] to u_reg_if.u_sync_status.meta[0] SCD (bound 6.667 ns); register crossings +3.91
   * - u_bist registers
     - 335
     - 0
     - +0.886
     - 0
     -
   * - other macro reads
     - 96
     - 0
     - +0.909
     - 0
     - ciphertext and error buffers
   * - Horner loop
     - 2,534
     - 0
     - +1.135
     - 0
     -
   * - u_out registers
     - 716
     - 0
     - +1.141
     - 0
     -
   * - into macros
     - 894
     - 0
     - +2.118
     - 0
     -
   * - asynchronous
     - 4,117
     - 0
     - +2.096
     - 0
     - reset synchronizer to the registers' RESET_B

Setup at the fast corner passes in every class (+1.646 ns and more). Hold does not depend on the period: func
mode +0.060 ns fast (into macros) and +0.198 ns slow, shift +0.060 ns fast and +0.198 ns slow, as in release 1.2.
Shift setup is +0.788 ns at slow, on the core_rst_n bound, which is one core period in shift mode too.

Diagnosis and plan by class
---------------------------

* Key bank reads fail by 0.025 ns: the 512x64 macro's clock-to-output is 6.78 ns derated at this load, and the
  capture register is behind the key bank's read-data clock gate. The fix is the SRAM clock lead, set by the
  grade's clock tree plan to 1.1 ns at the slow corner instead of 0.8 ns (specification, section Clocks, gives
  its derivation). Each 0.1 ns of lead gives about 0.095 ns here.
* Into macros (+2.118 ns) pays for the lead one for one; +1.8 ns is left. Hold into the macros gains.
* Port paths, key equation, u_reg_if counters and crossings keep 0.08 to 0.46 ns with the 115 MHz netlist and
  layout. The grade is synthesized at 6.667 ns, and its layout repairs at that period, so these classes need no
  change of design; the port budgets stay as they are.
* Other macro reads (+0.909 ns) and the Horner loop (+1.135 ns) need nothing.

The grade therefore starts with no RTL change: the RTL of release 1.2, synthesized at 6.667 ns, with the lead of
the grade's clock tree plan.
