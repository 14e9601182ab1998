VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN five_way ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 600000 1300000 ) ( 650000 1340000 ) ;
COMPONENTS 3 ;
    - spare_117_a21oi sg13g2_a21oi_1 + PLACED ( 620640 1319220 ) N ;
    - spare_117_flop sg13g2_sdfrbpq_1 + PLACED ( 614880 1326780 ) N ;
    - spare_117_tiehi sg13g2_tiehi + PLACED ( 620640 1315440 ) FS ;
END COMPONENTS
NETS 1 ;
    - spare_117_hi ( spare_117_tiehi L_HI ) ( spare_117_flop RESET_B ) ( spare_117_a21oi A1 ) ( spare_117_a21oi A2 ) ( spare_117_a21oi B1 ) + USE SIGNAL
      + ROUTED Metal2 ( 622080 1320900 ) ( * 1328460 )
      NEW Metal2 ( 622080 1316700 ) ( * 1320900 )
      NEW Metal2 ( 622080 1320900 ) ( 622560 * )
      NEW Metal2 ( 621120 1320900 ) ( 622080 * )
      NEW Metal1 ( 622080 1328460 ) Via1_XY
      NEW Metal1 ( 622560 1320900 ) Via1_XY
      NEW Metal1 ( 622080 1320900 ) Via1_YY
      NEW Metal1 ( 621120 1320900 ) Via1_YY
      NEW Metal1 ( 622080 1316700 ) Via1_YY ;
END NETS
END DESIGN
