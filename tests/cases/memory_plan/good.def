# Placed memories as the final DEF gives them (run 015), with a filler and a two-line clock gate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmn_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 479520 138240 ) ;
COMPONENTS 26 ;
    - FILLER_0_112 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 8208 2160 ) N ;
    - u_lane0.u_hist.g_bank\[0\].u_bank.u_sram fakeregfile_128x64 + FIXED ( 96120 102480 ) FN ;
    - u_lane0.u_hist.g_bank\[1\].u_bank.u_sram fakeregfile_128x64 + FIXED ( 112590 102480 ) N ;
    - u_lane0.u_hist.g_bank\[2\].u_bank.u_sram fakeregfile_128x64 + FIXED ( 120960 102480 ) FN ;
    - u_lane0.u_hist.g_bank\[3\].u_bank.u_sram fakeregfile_128x64 + FIXED ( 137430 102480 ) N ;
    - u_lane0.u_knot.g_bank\[0\].u_bank.u_sram fakeram_256x64 + FIXED ( 37854 2160 ) FN ;
    - u_lane0.u_knot.g_bank\[1\].u_bank.u_sram fakeram_256x64 + FIXED ( 62694 2160 ) N ;
    - u_lane0.u_knot.g_bank\[2\].u_bank.u_sram fakeram_256x64 + FIXED ( 79434 2160 ) FN ;
    - u_lane0.u_knot.g_bank\[3\].u_bank.u_sram fakeram_256x64 + FIXED ( 104274 2160 ) N ;
    - u_lane0.u_knot.g_bank\[4\].u_bank.u_sram fakeram_256x64 + FIXED ( 121014 2160 ) FN ;
    - u_lane0.u_knot.g_bank\[5\].u_bank.u_sram fakeram_256x64 + FIXED ( 145854 2160 ) N ;
    - u_lane0.u_knot.g_bank\[6\].u_bank.u_sram fakeram_256x64 + FIXED ( 162594 2160 ) FN ;
    - u_lane0.u_knot.g_bank\[7\].u_bank.u_sram fakeram_256x64 + FIXED ( 187434 2160 ) N ;
    - u_regs.u_staged_gate.u_icg ICGx1_ASAP7_75t_R
      + PLACED ( 140346 100980 ) N ;
    - u_lane1.u_hist.g_bank\[0\].u_bank.u_sram fakeregfile_128x64 + FIXED ( 333720 102480 ) FN ;
    - u_lane1.u_hist.g_bank\[1\].u_bank.u_sram fakeregfile_128x64 + FIXED ( 350190 102480 ) N ;
    - u_lane1.u_hist.g_bank\[2\].u_bank.u_sram fakeregfile_128x64 + FIXED ( 358560 102480 ) FN ;
    - u_lane1.u_hist.g_bank\[3\].u_bank.u_sram fakeregfile_128x64 + FIXED ( 375030 102480 ) N ;
    - u_lane1.u_knot.g_bank\[0\].u_bank.u_sram fakeram_256x64 + FIXED ( 275454 2160 ) FN ;
    - u_lane1.u_knot.g_bank\[1\].u_bank.u_sram fakeram_256x64 + FIXED ( 300294 2160 ) N ;
    - u_lane1.u_knot.g_bank\[2\].u_bank.u_sram fakeram_256x64 + FIXED ( 317034 2160 ) FN ;
    - u_lane1.u_knot.g_bank\[3\].u_bank.u_sram fakeram_256x64 + FIXED ( 341874 2160 ) N ;
    - u_lane1.u_knot.g_bank\[4\].u_bank.u_sram fakeram_256x64 + FIXED ( 358614 2160 ) FN ;
    - u_lane1.u_knot.g_bank\[5\].u_bank.u_sram fakeram_256x64 + FIXED ( 383454 2160 ) N ;
    - u_lane1.u_knot.g_bank\[6\].u_bank.u_sram fakeram_256x64 + FIXED ( 400194 2160 ) FN ;
    - u_lane1.u_knot.g_bank\[7\].u_bank.u_sram fakeram_256x64 + FIXED ( 425034 2160 ) N ;
END COMPONENTS
END DESIGN
