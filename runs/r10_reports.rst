r10 report excerpts
===================

The two worst setup and hold endpoints of each mode at the slow and fast corners, as the sign-off run inside the ``make signoff`` of r10 wrote them in its timing tables (timing/MODE/CORNER/sta.tsv, rows of kind slack sorted by slack; columns: check, min or max, slack in ns, endpoint, startpoint). Every figure is positive.

.. code-block:: text

   food slow_1p08V_125C setup
   setup max    0.328  position_lo[26]_sg13g2_dfrbpq_1_Q/D  from u_mapper.stage_odd[2]_sg13g2_dfrbpq_1_Q/Q
   setup max    0.465  u_output.storage[6][9]_sg13g2_dfrbpq_1_Q/D  from out_ready
   food slow_1p08V_125C hold
   hold min    0.232  u_bank_lo_0.u_macro/A_DIN[34]  from u_bank_lo_0.write_data[34]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.256  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   food fast_1p32V_m40C setup
   setup max    3.226  u_output.stored[4]_sg13g2_dfrbpq_1_Q/D  from out_ready
   setup max    3.240  u_output.storage[6][9]_sg13g2_dfrbpq_1_Q/D  from out_ready
   food fast_1p32V_m40C hold
   hold min    0.033  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.049  u_bank_hi_1.u_macro/A_DIN[5]  from u_bank_hi_0.write_data[5]_sg13g2_dfrbpq_1_Q/Q
   baggage slow_1p08V_125C setup
   setup max    2.656  u_output.storage[6][9]_sg13g2_dfrbpq_1_Q/D  from out_ready
   setup max    2.668  u_output.storage[6][10]_sg13g2_dfrbpq_1_Q/D  from out_ready
   baggage slow_1p08V_125C hold
   hold min    0.232  u_bank_lo_0.u_macro/A_DIN[34]  from u_bank_lo_0.write_data[34]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.256  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   baggage fast_1p32V_m40C setup
   setup max    5.019  u_regs.read_address[2]_sg13g2_dfrbpq_1_Q/SCD  from scan_lockup_0_3/Q
   setup max    5.035  axi_rdata_sg13g2_dfrbpq_1_Q_23/SCD  from scan_lockup_2_2/Q
   baggage fast_1p32V_m40C hold
   hold min    0.033  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.049  u_bank_hi_1.u_macro/A_DIN[5]  from u_bank_hi_0.write_data[5]_sg13g2_dfrbpq_1_Q/Q
   shift slow_1p08V_125C setup
   setup max    7.262  enc_tick_sg13g2_inv_1_A_Y_sg13g2_dfrbpq_1_D/D  from enc_tick
   setup max    7.463  u_mux_ref.u_sync_a/D  from clk_sel
   shift slow_1p08V_125C hold
   hold min    0.232  u_bank_lo_0.u_macro/A_DIN[34]  from u_bank_lo_0.write_data[34]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.256  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   shift fast_1p32V_m40C setup
   setup max    7.744  enc_tick_sg13g2_inv_1_A_Y_sg13g2_dfrbpq_1_D/D  from enc_tick
   setup max    7.799  u_mux_ref.u_sync_a/D  from clk_sel
   shift fast_1p32V_m40C hold
   hold min    0.033  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.049  u_bank_hi_1.u_macro/A_DIN[5]  from u_bank_hi_0.write_data[5]_sg13g2_dfrbpq_1_Q/Q

Clock pins: the worst register clock-pin slew at the typical corner is 147.7 ps against 150 (sign-off figure clock_slew_ps). Slew and load: no pin over a Liberty limit at any corner, and every switching port has a buffer.

Congestion: global routing ended with no overflow on any layer. Wire by layer in the final database (sign-off figures): Metal2 604,288 um, Metal3 920,340 um, Metal4 456,571 um, Metal5 636,322 um, TopMetal1 16,817 um, TopMetal2 0 (2.634 m in all).
