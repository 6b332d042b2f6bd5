Top with balanced clocks and the ECO
====================================

top-15 is the first main build with the ECO on the routed database, clk_fe balanced against clk_core and the
delay cell behind rst_fe_n (the settings of top-14). The tree put 6 buffers ahead of clk_fe at its port. Its whole
sign-off run left three small slack misses, besides the electrical and clock slew misses at the snapshot SRAMs:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.001569 ns (at least 0), u_snap1.u_mem/A_DOUT[55] to u_snap1.read_data[55]$_DFF_P_/D; 1 of 8431 endpoints miss
    fail hold/shift/typ_1p20V_25C: -0.01862 ns (at least 0), u_front.u_fifo.write_gray[3]$_DFFE_PP0P_/Q to u_front.u_fifo.g_write_sync[3].u_sync.stage1$_DFF_PP0_/D
    fail hold/shift/fast_1p32V_m40C: -0.051983 ns (at least 0), u_front.u_fifo.write_gray[3]$_DFFE_PP0P_/Q to u_front.u_fifo.g_write_sync[3].u_sync.stage1$_DFF_PP0_/D; 3 of 8420 endpoints miss
    fail slew/func/slow_1p08V_125C: 157 pins over; worst load_slew12876/A 1.898 ns (at most 0.9)
    fail slew/func/typ_1p20V_25C: 267.54 ps (at most 150), u_snap1.read_data[48]$_DFF_P_/CLK; 16 of 3925 pins over

These were mended by the ECO rather than by a rerun, since only the last step changes: a
``sg13g2_dlygate4sd1_1`` in front of each of the four first stages of the write pointer's synchronizers
(``ECO_DELAY_PINS``), whose paths have a bound of 8.0 ns and no hold check in the functional mode, and a last setup
repair with a margin of 0.05 ns. The rebuild ran from the fill step alone (top-16). The ECO, tried first on a copy
of top-15's routed database, passed sign-off's slack check in every mode and corner (48 of 48 items); the electrical
misses stayed (156 slew pins, worst 2.0 ns), since their cause is the floorplan. The whole sign-off run of
top-16 then gave SIGNOFF OPEN: 28 checks passed, setup +0.066 ns and hold +0.034 ns, and only the electrical slew
(156 pins) and clock slew (275.6 ps at the typical corner) misses stayed open, as listed.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow
     - Hold, worst
     - Removal, shift
     - Slew pins, slow
     - Antenna nets
   * - top-11
     - -0.156 ns
     - -1.123 ns
     - -0.100 ns
     - 127
     - 14
   * - top-15
     - -0.002 ns
     - -0.052 ns (shift)
     - met
     - 157
     - 0
   * - top-16
     - +0.066 ns
     - +0.034 ns
     - met
     - 156
     - 0
