# written for the wire surgery of release 1.3: u3/A has left n_cut for n_jog
# and u6/A has left n_stub, whose branch to it climbs to M4 and comes back
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3780 2970 ) ;
ROW ROW_0 asap7sc7p5t 108 540 N DO 66 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 810 FS DO 66 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 1080 N DO 66 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 108 1350 FS DO 66 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 108 1620 N DO 66 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 108 1890 FS DO 66 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 108 2160 N DO 66 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 108 2430 FS DO 66 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 486 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 1566 1620 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 2646 1620 ) N ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 486 540 ) N ;
    - u5 INVx1_ASAP7_75t_R + PLACED ( 1566 540 ) N ;
    - u6 INVx1_ASAP7_75t_R + PLACED ( 2646 540 ) N ;
    - u7 INVx1_ASAP7_75t_R + PLACED ( 486 2160 ) N ;
    - u8 INVx1_ASAP7_75t_R + PLACED ( 1566 2160 ) N ;
    - u9 INVx1_ASAP7_75t_R + PLACED ( 2646 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 108 810 ) ( 3672 810 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 108 1350 ) ( 3672 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 108 1890 ) ( 3672 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 108 2430 ) ( 3672 2430 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 108 540 ) ( 3672 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 108 1080 ) ( 3672 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 108 1620 ) ( 3672 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 108 2160 ) ( 3672 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 108 2700 ) ( 3672 2700 ) ;
END SPECIALNETS
NETS 3 ;
    - n_cut ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M3 ( 1593 1197 ) ( * 1773 )
      NEW M2 ( 621 1197 ) ( 1593 * )
      NEW M2 ( 1593 1773 ) ( 2673 * )
      NEW M2 ( 1593 1197 ) VIA23
      NEW M2 ( 1593 1773 ) VIA23
      NEW M1 ( 621 1197 ) VIA12
      NEW M1 ( 1593 1773 ) VIA12
      NEW M1 ( 2673 1773 ) VIA12 ;
    - n_jog ( u7 Y ) ( u8 A ) ( u9 A ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 621 2277 ) ( 1593 * )
      NEW M2 ( 1593 2277 ) ( 2637 * )
      NEW M1 ( 2637 2277 ) ( 2673 * )
      NEW M1 ( 621 2277 ) VIA12
      NEW M1 ( 1593 2277 ) VIA12
      NEW M1 ( 2637 2277 ) VIA12 ;
    - n_stub ( u4 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED M4 ( 1701 828 ) ( 2385 * )
      NEW M3 ( 1701 657 ) ( * 828 )
      NEW M3 ( 2385 693 ) ( * 828 )
      NEW M2 ( 621 657 ) ( 1593 * )
      NEW M2 ( 1593 657 ) ( 1701 * )
      NEW M2 ( 2385 693 ) ( 2673 * )
      NEW M3 ( 1701 828 ) VIA34
      NEW M3 ( 2385 828 ) VIA34
      NEW M2 ( 1701 657 ) VIA23
      NEW M2 ( 2385 693 ) VIA23
      NEW M1 ( 621 657 ) VIA12
      NEW M1 ( 1593 657 ) VIA12
      NEW M1 ( 2673 693 ) VIA12 ;
END NETS
END DESIGN
