Top misses at the snapshot SRAMs and the ECO
============================================

top-09 to top-11 carried the top on the routed partition (part-11) with the fence handling of the partition. The
first whole sign-off run of the top (top-11) failed on slack, electrical limits, antennas and crossings:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.15619 ns, u_snap1.u_mem/A_DOUT[55] to u_snap1.read_data[55]$_DFF_P_/D
    fail hold/func/slow_1p08V_125C: -1.1231 ns, u_front.u_ring_writer.write_word[5]$_DFF_P_/Q to u_snap1.u_mem/A_DIN[5]
    fail removal/shift/fast_1p32V_m40C: -0.10021 ns, rst_fe_n to u_resets.u_stream_core.stage1$_DFF_PN0_/RESET_B
    fail slew/func/slow_1p08V_125C: 127 pins over; worst rebuffer10721/A 3.184 ns (at most 0.9)
    fail nets: 14 nets break an antenna rule: net10718 on TopMetal1 at u_snap0.u_mem/A_DIN[39] (ratio 1124.33, at most 200.00)
    fail unlisted/func: 137 crossings with no [[crossing]] entry

The snapshot SRAMs' pin channels lie between the SRAMs, so every wire into the channels of ``u_snap0`` and
``u_snap1`` runs round the SRAM stack or over it on TopMetal1. Buffers made for these wires are legalized outside the
fenced channels, at the far end of the wire: the worst slew above is a buffer in the channel of ``u_snap0`` driven by
a ``sg13g2_buf_2`` 488 um south in the channel of ``u_snap2``. The slow edges at the SRAM inputs raise their hold
time, which gives the hold misses; a slow clock edge at ``u_snap1`` gives the setup miss.

Tries and what they gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-10
     - buffers moved into every fence, the pass-through stages' too
     - setup -0.425 ns, hold -0.563 ns (flow); the pass-through spans lost their repeaters
   * - top-11
     - only the SRAM channels; drivers of moved clock buffers at strength 8
     - sign-off above
   * - top-12
     - a strength-8 buffer at every SRAM clock pin, in its channel
     - global route failed (GRT-0232)
   * - top-13
     - ECO on the routed database: slew, capacitance and hold repaired on extracted wires, diodes at the SRAM pins
     - sign-off (slack, electrical, antenna, crossings alone): every functional slack met, antennas clean, 77 slew
       pins over (2.64 ns), shift-mode hold -1.22 ns from clk_fe to clk_core, removal of rst_fe_n -0.59 ns

The crossings miss was the configuration's: the stream FIFO's Gray pointers, its words and the stream reset now
stand under ``[[crossing]]`` with their reasons, and the check passed in top-13.

In scan shift both clocks run from one tester source and are timed together. The clk_fe tree is small and
reached its registers about 0.9 ns before clk_core's, so every path from clk_fe to clk_core failed hold there;
the flow never saw it, since it times only the functional mode, where those paths have no hold check. The top
now delays clk_fe at its port until its registers' mean arrival is within 0.1 ns of clk_core's (top-14,
``flow/balance_clocks.tcl``), and puts a delay cell behind the rst_fe_n port buffer.
