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

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire _007_;
 wire _008_;
 wire _009_;
 wire _010_;
 wire _011_;
 wire _012_;
 wire _013_;
 wire \u_x.count[0] ;
 wire \u_x.count[1] ;

 sg13g2_nand2_1 _020_ (.A(inc),
    .B(\u_x.count[0] ),
    .Y(_000_));
 sg13g2_nand2_1 _021_ (.A(_000_),
    .B(\u_x.count[0] ),
    .Y(_001_));
 sg13g2_nand2_1 _022_ (.A(_000_),
    .B(inc),
    .Y(_002_));
 sg13g2_nand2_1 _023_ (.A(_002_),
    .B(_001_),
    .Y(_003_));
 sg13g2_nand2_1 _031_ (.A(_003_),
    .B(_003_),
    .Y(_013_));
 sg13g2_mux2_1 _024_ (.A0(_013_),
    .A1(_005_),
    .S(clear),
    .X(_004_));
 sg13g2_tielo _025_ (.L_LO(_005_));
 sg13g2_nand2_1 _026_ (.A(\u_x.count[1] ),
    .B(\u_x.count[1] ),
    .Y(_006_));
 sg13g2_mux2_1 _027_ (.A0(_006_),
    .A1(\u_x.count[1] ),
    .S(_000_),
    .X(_007_));
 sg13g2_mux2_1 _028_ (.A0(_007_),
    .A1(_005_),
    .S(clear),
    .X(_008_));
 sg13g2_nand2_1 _029_ (.A(_009_),
    .B(\u_x.count[0] ),
    .Y(rdata[0]));
 sg13g2_nand2_1 _030_ (.A(_010_),
    .B(\u_x.count[1] ),
    .Y(rdata[1]));
 sg13g2_sdfrbpq_1 \u_x.count[0]$_DFF_PP0_  (.Q(\u_x.count[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(_004_),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_x.count[1]$_DFF_PP0_  (.Q(\u_x.count[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\u_x.count[0] ),
    .D(_008_),
    .SCE(scan_en));
 sg13g2_tiehi \u_x.u_revision.g_bit[0].u_high  (.L_HI(_009_));
 sg13g2_tielo \u_x.u_revision.g_bit[0].u_low  (.L_LO(_011_));
 sg13g2_tiehi \u_x.u_revision.g_bit[1].u_high  (.L_HI(_012_));
 sg13g2_tielo \u_x.u_revision.g_bit[1].u_low  (.L_LO(_010_));
endmodule
