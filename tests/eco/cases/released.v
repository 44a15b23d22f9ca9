module counter (clk,
    clear,
    inc,
    rst_n,
    scan_en,
    scan_in,
    rdata);
 input clk;
 input clear;
 input inc;
 input rst_n;
 input scan_en;
 input scan_in;
 output [1:0] rdata;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;
 wire \u_x.count[0] ;
 wire \u_x.count[1] ;
 wire spare_r00c00_low1_net;
 wire spare_r01c00_low1_net;

 sg13g2_nand2_1 _20_ (.A(\u_x.count[0] ),
    .B(inc),
    .Y(_00_));
 sg13g2_nand2_1 _21_ (.A(\u_x.count[0] ),
    .B(_00_),
    .Y(_01_));
 sg13g2_nand2_1 _22_ (.A(inc),
    .B(_00_),
    .Y(_02_));
 sg13g2_nand2_1 _23_ (.A(_01_),
    .B(_02_),
    .Y(_03_));
 sg13g2_tielo _24_ (.L_LO(_05_));
 sg13g2_mux2_1 _25_ (.A0(_03_),
    .A1(_05_),
    .S(clear),
    .X(_04_));
 sg13g2_nand2_1 _26_ (.A(\u_x.count[1] ),
    .B(\u_x.count[1] ),
    .Y(_06_));
 sg13g2_mux2_1 _27_ (.A0(_06_),
    .A1(\u_x.count[1] ),
    .S(_00_),
    .X(_07_));
 sg13g2_mux2_1 _28_ (.A0(_07_),
    .A1(_05_),
    .S(clear),
    .X(_08_));
 sg13g2_nand2_1 _29_ (.A(\u_x.count[0] ),
    .B(_10_),
    .Y(rdata[0]));
 sg13g2_nand2_1 _30_ (.A(\u_x.count[1] ),
    .B(_11_),
    .Y(rdata[1]));
 sg13g2_sdfrbpq_1 \u_x.count[0]$_DFF_PP0_  (.Q(\u_x.count[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(_04_),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_x.count[1]$_DFF_PP0_  (.Q(\u_x.count[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\u_x.count[0] ),
    .D(_08_),
    .SCE(scan_en));
 sg13g2_tiehi \u_x.u_revision.g_bit[0].u_high  (.L_HI(_10_));
 sg13g2_tielo \u_x.u_revision.g_bit[0].u_low  (.L_LO(_12_));
 sg13g2_tiehi \u_x.u_revision.g_bit[1].u_high  (.L_HI(_13_));
 sg13g2_tielo \u_x.u_revision.g_bit[1].u_low  (.L_LO(_11_));
 sg13g2_tielo spare_r00c00_low1 (.L_LO(spare_r00c00_low1_net));
 sg13g2_mux2_1 spare_r00c00_mux (.A0(spare_r00c00_low1_net),
    .A1(spare_r00c00_low1_net),
    .S(spare_r00c00_low1_net));
 sg13g2_tielo spare_r01c00_low1 (.L_LO(spare_r01c00_low1_net));
 sg13g2_mux2_1 spare_r01c00_mux (.A0(spare_r01c00_low1_net),
    .A1(spare_r01c00_low1_net),
    .S(spare_r01c00_low1_net));
endmodule
