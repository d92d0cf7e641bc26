VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanebank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 27 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - FILLER_10 FILLER_ASAP7_75t_R + PLACED ( 9720 1350 ) FS ;
    - FILLER_11 FILLERxp5_ASAP7_75t_R + PLACED ( 9774 1350 ) FS ;
    - FILLER_12 FILLER_ASAP7_75t_R + PLACED ( 9828 1350 ) FS ;
    - u_lane.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - u_lane.count\[1\]$_DFF_P_ SDFHx2_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - u_lane.count\[2\]$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 3996 1080 ) N ;
    - u_lane.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - _101__split AO21x1_ASAP7_75t_R + PLACED ( 6750 1080 ) N ;
    - _101_ NOR2x1_ASAP7_75t_R + PLACED ( 7074 1080 ) N ;
    - _102_ NAND2x1_ASAP7_75t_R + PLACED ( 7398 1080 ) N ;
    - _103_ NOR2x1_ASAP7_75t_R + PLACED ( 7722 1080 ) N ;
    - _104_ INVx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 8910 1080 ) N ;
    - _105_ INVx2_ASAP7_75t_R + PLACED ( 8262 1080 ) N ;
    - _106_ AO21x1_ASAP7_75t_R + PLACED ( 8532 1080 ) N ;
    - _107_ XOR2x1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - _108_ AND2x2_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
    - _109_ OR2x2_ASAP7_75t_R + PLACED ( 2808 1350 ) FS ;
    - _110_ OAI21x1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - _111_ AOI22x1_ASAP7_75t_R + PLACED ( 3672 1350 ) FS ;
    - _112_ NAND2x2_ASAP7_75t_R + PLACED ( 4266 1350 ) FS ;
    - _113_ INVx1_ASAP7_75t_SL + PLACED ( 4806 1350 ) FS ;
    - output1 BUFx4_ASAP7_75t_R + PLACED ( 5022 1350 ) FS ;
    - input2 BUFx3_ASAP7_75t_R + PLACED ( 5508 1350 ) FS ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_SL + PLACED ( 6048 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - lw_valid + NET lw_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_lane.count\[0\]$_DFF_P_ CLK ) ( u_lane.count\[1\]$_DFF_P_ CLK )
      ( u_lane.count\[2\]$_DFF_P_ CLK ) ( u_lane.valid$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 6100 1400 ) ( 1400 * ) ;
    - _001_ ( u_lane.count\[0\]$_DFF_P_ QN ) ( _101__split A1 ) ( _107_ A ) + USE SIGNAL ;
    - _002_ ( _102_ Y ) ( _101__split A2 ) + USE SIGNAL ;
    - _101__split_y ( _101__split Y ) ( _101_ A ) + USE SIGNAL
      + ROUTED M1 ( 7000 1200 ) ( * 1300 ) ;
    - _003_ ( _101_ Y ) ( hold3 A ) ( _103_ A ) + USE SIGNAL
      + ROUTED M1 ( 7100 1200 ) ( * 1300 ) ;
    - net3 ( hold3 Y ) ( u_lane.valid$_DFF_P_ D ) + USE SIGNAL ;
    - lw_valid ( PIN lw_valid ) ( output1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
