module obt_top_small (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire link_0;
 wire link_1;
 wire link_2;
 wire link_3;
 wire mode_d;
 wire mode_q;
 wire [1:0] tile_in;

 SDFHx1_ASAP7_75t_R \u_core.count_q[0]  (.CLK(clk),
    .D(mode_q),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(link_0));
 SDFHx1_ASAP7_75t_R \u_core.count_q[1]  (.CLK(clk),
    .D(link_0),
    .SE(scan_en),
    .SI(link_0),
    .QN(tile_in[0]));
 SDFHx1_ASAP7_75t_R \u_core.count_q[2]  (.CLK(clk),
    .D(link_1),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(link_2));
 SDFHx2_ASAP7_75t_L \u_core.flag_q  (.CLK(clk),
    .D(link_2),
    .SE(scan_en),
    .SI(link_2),
    .QN(tile_in[1]));
 DFFHQNx1_ASAP7_75t_R \u_core.mode_q  (.CLK(clk),
    .D(mode_d),
    .QN(mode_q));
 INVx1_ASAP7_75t_R \u_core.mode_inv  (.A(mode_q),
    .Y(mode_d));
 obt_tile \g_tile[0].u_tile  (.clk(clk),
    .scan_en(scan_en),
    .scan_in({tile_in[1],
    tile_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
