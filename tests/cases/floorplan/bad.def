VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 125000 ) ;
COMPONENTS 15 ;
    - msg_west_0 fakeram7_64x256 + FIXED ( 2160 76040 ) FN + HALO 1080 1080 1080 1080 ;
    - msg_west_1 fakeram7_64x256 + FIXED ( 60410 76040 ) N + HALO 1080 1080 1080 1080 ;
    - msg_east_0 fakeram7_64x256 + FIXED ( 104340 76040 ) FN + HALO 1080 1080 1080 1080 ;
    - msg_east_1 fakeram7_64x256 + FIXED ( 162590 76040 ) E + HALO 1080 1080 1080 1080 ;
    - minima_0 fakeregfile_128x64 + FIXED ( 64000 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - minima_1 fakeregfile_128x64 + FIXED ( 72360 2160 ) N + HALO 1080 1080 1080 1080 ;
    - sign_0 fakeregfile_128x64 + FIXED ( 90720 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - sign_1 fakeregfile_128x64 + FIXED ( 109080 2160 ) N + HALO 1080 1080 1080 1080 ;
    - sign_2 fakeregfile_128x64 + FIXED ( 127440 2160 ) N + HALO 1080 1080 1080 1080 ;
    - symbols fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - port_buffer BUFx4_ASAP7_75t_R + PLACED ( 29000 38070 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30024 40230 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 31536 40230 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 40000 40230 ) N ;
    - spare_c00_flop SDFHx1_ASAP7_75t_R + FIXED ( 40162 40230 ) N ;
END COMPONENTS
PINS 7 ;
    - sym_data[0] + NET sym_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 199958 60012 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 180012 42 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150012 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40012 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32028 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M7 544 + SHAPE STRIPE ( 6160 2160 ) ( 6160 122840 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 40000 ) ( 197840 40000 ) + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( port_buffer A ) + USE SIGNAL ;
    - scan_net_0 ( port_buffer Y ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_net_1 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_1 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( spare_c00_flop SE ) + USE SIGNAL ;
    - spare_c00_low ( spare_c00_tielo L ) ( spare_c00_flop D ) ( spare_c00_flop SI ) ( spare_c00_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
