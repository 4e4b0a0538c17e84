VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 9 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 1000 2720 ) N ;
    - state_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2000 2720 ) N ;
    - next_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 12000 2720 ) N ;
    - _101_ sky130_fd_sc_hd__nand2_1 + PLACED ( 22000 2720 ) N ;
    - _102_ sky130_fd_sc_hd__inv_1 + PLACED ( 24000 2720 ) N ;
    - hold1 sky130_fd_sc_hd__buf_1 + PLACED ( 2000 5440 ) FS ;
    - hold2 sky130_fd_sc_hd__buf_1 + PLACED ( 4000 5440 ) FS ;
    - hold3 sky130_fd_sc_hd__buf_2 + PLACED ( 6000 5440 ) FS ;
    - hold4 sky130_fd_sc_hd__buf_2 + PLACED ( 8000 5440 ) FS ;
END COMPONENTS
END DESIGN
