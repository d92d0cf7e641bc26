module lanebank (a, clk, scan_en, y);
 input a;
 input clk;
 input scan_en;
 output y;

 wire clknet;
 wire gclk;
 wire enable;
 wire count;
 wire flag;
 wire next_count;
 wire next_flag;
 wire select;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet));
 ICGx1_ASAP7_75t_R \u_ctrl.u_gate.u_cell  (.CLK(clknet),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_ctrl.count$_DFFE_PP_  (.CLK(gclk),
    .D(next_count),
    .SE(scan_en),
    .SI(flag),
    .QN(count));
 SDFHx1_ASAP7_75t_R \u_out.flag$_DFF_P_  (.CLK(clknet),
    .D(next_flag),
    .SE(scan_en),
    .SI(1'b0),
    .QN(flag));
 fakeram_256x64 \u_ram.u_macro  (.clk(clknet),
    .ce_in(select),
    .we_in(1'b0),
    .addr_in({count,
    flag}));
 BUFx2_ASAP7_75t_R hold1 (.A(a),
    .Y(enable));
 INVx1_ASAP7_75t_R _10_ (.A(count),
    .Y(next_count));
 AND2x2_ASAP7_75t_R _11_ (.A(count),
    .B(a),
    .Y(next_flag));
 NAND2x1_ASAP7_75t_R _12_ (.A(a),
    .B(flag),
    .Y(select));
 BUFx2_ASAP7_75t_R output1 (.A(flag),
    .Y(y));
endmodule
