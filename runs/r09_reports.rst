r09 report excerpts
===================

The two worst setup and hold endpoints of each mode at the slow and fast corners, as the sign-off run of r09 wrote them in its timing tables (columns: kind, check, slack in ns, endpoint, startpoint). Every figure is positive.

.. code-block:: text

   food slow_1p08V_125C setup
   setup max    0.285  position_lo[26]_sg13g2_dfrbpq_1_Q/D  from u_mapper.stage_odd[2]_sg13g2_dfrbpq_1_Q/Q
   setup max    0.358  position_hi[26]_sg13g2_dfrbpq_1_Q/D  from u_mapper.stage_odd[2]_sg13g2_dfrbpq_1_Q/Q
   food slow_1p08V_125C hold
   hold min    0.256  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.258  u_map.u_macro/A_ADDR[1]  from map_sram_address[1]_sg13g2_dfrbpq_1_Q/Q
   food fast_1p32V_m40C setup
   setup max    3.144  u_output.stored[2]_sg13g2_dfrbpq_1_Q/D  from out_ready
   setup max    3.207  u_output.stored[4]_sg13g2_dfrbpq_1_Q/D  from out_ready
   food fast_1p32V_m40C hold
   hold min    0.017  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.059  u_bank_hi_0.u_macro/A_MEN  from u_bank_hi_0.read_sg13g2_dfrbpq_1_Q/Q
   baggage slow_1p08V_125C setup
   setup max    2.563  u_output.stored[2]_sg13g2_dfrbpq_1_Q/D  from out_ready
   setup max    2.643  u_output.storage[9][5]_sg13g2_dfrbpq_1_Q/D  from out_ready
   baggage slow_1p08V_125C hold
   hold min    0.256  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.258  u_map.u_macro/A_ADDR[1]  from map_sram_address[1]_sg13g2_dfrbpq_1_Q/Q
   baggage fast_1p32V_m40C setup
   setup max    5.004  u_regs.read_address[2]_sg13g2_dfrbpq_1_Q/SCD  from scan_lockup_0_3/Q
   setup max    5.109  u_reader_hi.entry[2][31]_sg13g2_dfrbpq_1_Q/SCD  from scan_lockup_7_3/Q
   baggage fast_1p32V_m40C hold
   hold min    0.017  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.059  u_bank_hi_0.u_macro/A_MEN  from u_bank_hi_0.read_sg13g2_dfrbpq_1_Q/Q
   shift slow_1p08V_125C setup
   setup max    7.222  enc_tick_sg13g2_inv_1_A_Y_sg13g2_dfrbpq_1_D/D  from enc_tick
   setup max    7.695  u_mux_ref.u_sync_a/D  from clk_sel
   shift slow_1p08V_125C hold
   hold min    0.256  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.258  u_map.u_macro/A_ADDR[1]  from map_sram_address[1]_sg13g2_dfrbpq_1_Q/Q
   shift fast_1p32V_m40C setup
   setup max    7.733  enc_tick_sg13g2_inv_1_A_Y_sg13g2_dfrbpq_1_D/D  from enc_tick
   setup max    7.881  u_mux_ref.u_sync_a/D  from clk_sel
   shift fast_1p32V_m40C hold
   hold min    0.017  u_fifo_hi.storage[5][4]_sg13g2_dfrbpq_1_Q/SCD  from u_fifo_hi.beat_data[30]_sg13g2_dfrbpq_1_Q/Q
   hold min    0.059  u_bank_hi_0.u_macro/A_MEN  from u_bank_hi_0.read_sg13g2_dfrbpq_1_Q/Q

Congestion: global routing ended with no overflow on any layer. The router was not run verbose, so its per-layer usage table is not in the log; the detailed router's first report of wire length gave Metal2 605,378 um, Metal3 876,921 um, Metal4 457,525 um, Metal5 689,625 um, TopMetal1 11,342 um and TopMetal2 0 (2.64 m in all, ahead of the ECO).
