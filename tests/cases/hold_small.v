// Small flat netlist for make hold-buffers-bad: two scan neighbours on two
// leaves of the core clock tree with a chain of two hold buffers between
// them, and an input port padded into a D pin. scripts/hold_buffers.py
// passes on it; hold_none.v and hold_unparsable.v are the planted faults.
module beguinet (core_clk,
    rmii0_rxd,
    scan_en);
 input core_clk;
 input [1:0] rmii0_rxd;
 input scan_en;

 wire clk_pad;
 wire clk_leaf_a;
 wire clk_leaf_b;
 wire rxd_pad;
 wire q_a;
 wire q_b;
 wire chain_1;
 wire chain_2;
 wire rxd_held;
 wire reset_hi;

 sg13g2_IOPadIn \u_pad_core_clk/u_cell  (.p2c(clk_pad),
    .pad(core_clk));
 sg13g2_IOPadIn \u_pad_rmii0_rxd0/u_cell  (.p2c(rxd_pad),
    .pad(rmii0_rxd[0]));
 sg13g2_buf_8 clkbuf_leaf_0 (.A(clk_pad),
    .X(clk_leaf_a));
 sg13g2_buf_8 clkbuf_leaf_1 (.A(clk_pad),
    .X(clk_leaf_b));
 sg13g2_tiehi tie_0 (.L_HI(reset_hi));
 sg13g2_sdfrbpq_1 \u_core/a_q$_DFF_PN0_  (.Q(q_a),
    .CLK(clk_leaf_a),
    .RESET_B(reset_hi),
    .SCD(rxd_held),
    .D(rxd_held),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core/b_q$_DFF_PN0_  (.Q(q_b),
    .CLK(clk_leaf_b),
    .RESET_B(reset_hi),
    .SCD(chain_2),
    .D(q_a),
    .SCE(scan_en));
 sg13g2_buf_1 hold1 (.A(q_a),
    .X(chain_1));
 sg13g2_dlygate4sd3_1 hold2 (.A(chain_1),
    .X(chain_2));
 sg13g2_buf_1 hold3 (.A(rxd_pad),
    .X(rxd_held));
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
