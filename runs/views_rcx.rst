Hand-off parasitics from OpenRCX
================================

Run: ``make views check-views NUM_CORES=4`` on the layout of release 1.0, with the synthesis, flow and views
folders of the closure run copied into the build folder, so that no stage before the views ran again. The same
check then ran on a copy of the views of release 1.0 (``make check-views VIEWS_DIR=...``) for the figures before
the change, and ``make check-views-bad`` ran on the new views.

The SPEF of the views of release 1.0 came from the router's own extraction, and the Liberty models were written
on it. That extraction differs from sign-off's, which is OpenRCX with the kit's rules, in two ways. Net by net
its capacitance lay a median 7.6% above sign-off's (3.4% in total). Its resistance lay far below, 23.5% of
sign-off's in total, because the router takes the via resistances from the layout database. The flow's estimate
settings leave 2 ohm for Via1 to Via4 and 0.4 ohm for TopVia1 there, where the technology LEF, which OpenRCX and
sign-off read, gives 20 ohm and 4 ohm. The views check timed the layout on the views' own SPEF, so it saw only
the difference between the router's timer and OpenSTA (34.1 ps at most) and passed.

The views now take their SPEF from an OpenROAD session that reads the final DEF and extracts with OpenRCX and
the kit's rules. The corners are derived as before and as in sign-off, with the capacitance unit at 1.12 pF for
the slow corner and 0.88 pF for the fast corner and nominal resistance (integration notes, section Parasitics at
each corner). Both SPEF files equal sign-off's parasitics of the release run apart from the date line. The
models are still written by the router's timer, one corner a session, now on these files. The views check
extracts the DEF itself in the same way, holds the views' SPEF to that extraction net by net within 0.1%, and
times the layout on it.

::

    PASS SPEF slow: 41000 nets against OpenRCX on the DEF, capacitance median 0.00% and worst 0.00% (none), resistance median 0.00% and worst 0.00% (none)
    PASS Liberty slow func: 1138 figures, model and layout differ by a median of 0.6 ps and at most 34.7 ps (ct_tvalid fall, hold against core_clk)
    PASS Liberty fast func: 1138 figures, model and layout differ by a median of 0.1 ps and at most 15.1 ps (ct_tvalid fall, hold against core_clk)
    check_views: 0 failed

On the views of release 1.0 the same check failed on both SPEF files and on most timing groups::

    FAIL SPEF slow: 41030 nets against OpenRCX on the DEF, capacitance median 7.64% and worst 164.49% (u_eval.g_cell[0].u_cell._0160_), resistance median 82.67% and worst 90.50% (u_keyeq._04908_), 81694 figures beyond 0.1%, ...
    FAIL Liberty slow func: input hold, 328 figures, optimistic by 127.6 ps at most (scan_in[1] rise), pessimistic by 19.1 ps (scan_in[7] rise), 294 beyond 5 and 50 ps
    FAIL Liberty fast func: input hold, 328 figures, optimistic by 97.5 ps at most (ct_tdata[11] rise), pessimistic by 8.1 ps (scan_in[7] rise), 323 beyond 5 and 50 ps

The table gives the differences before and after. The per-net figures compare each net's total capacitance and
summed resistance with the extraction of the check, which is the same at both corners. The per-arc figures are
the differences between model and layout on that extraction, over the 1,138 functional figures of each corner
(input setup and hold of 328 port edges, late and early clock to output of 240, recovery and removal of hresetn).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (release 1.0)
     - After
   * - Nets in the SPEF
     - 41,030 (30 unread input ports more)
     - 41,000
   * - Capacitance per net, median
     - 7.64%
     - 0.00%
   * - Capacitance per net, worst
     - 164.5% (u_eval.g_cell[0].u_cell._0160_)
     - 0.00%
   * - Resistance per net, median
     - 82.7% (below)
     - 0.00%
   * - Resistance per net, worst
     - 90.5% (u_keyeq._04908_)
     - 0.00%
   * - Slow arcs, median
     - 37.8 ps
     - 0.6 ps
   * - Slow arcs, worst
     - 133.7 ps (scan_in[1] rise, setup)
     - 34.7 ps (ct_tvalid fall, hold, pessimistic)
   * - Slow arcs, most optimistic
     - 127.6 ps (scan_in[1] rise, hold)
     - 1.3 ps
   * - Fast arcs, median
     - 64.8 ps
     - 0.1 ps
   * - Fast arcs, worst
     - 97.5 ps (ct_tdata[11] rise, hold)
     - 15.1 ps (ct_tvalid fall, hold, pessimistic)
   * - Fast arcs, most optimistic
     - 97.5 ps (ct_tdata[11] rise, hold)
     - 0.5 ps

The models of release 1.0 were thus up to 128 ps optimistic in input hold against sign-off's parasitics, which
a chip could have missed. The clock pin at the mean arrival that the views' constraints name moved with the
parasitics, to u_key_bank3.dout_q[38]$_DFF_P_/CLK for core_clk and u_reg_if.u_ahb_regs.hrdata[7]$_DFFE_PN0P_/CLK
for hclk.

A model written by OpenROAD's own write_timing_model on the same SPEF was also tried. It differed from the layout
by a median of 110 ps at the slow corner and 48 ps at the fast corner, kept no early clock to output and listed
the supply pins as ports, so the router's timer still writes the models. The 50 ps bound on pessimism stays for
the same reason. ``make check-views-bad`` failed on its three changes and passed. The views were not read by a
sign-off run, which does not use them, and the route stage's own SPEF, which the clock latency check reads, still
comes from the router's extraction.
