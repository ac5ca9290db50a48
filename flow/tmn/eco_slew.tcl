# First step of the ECO's last round (make eco), with the slow corner loaded: register clock pins
# whose slew is over TMN_ECO_CLOCK_SLEW_PS go to the nearest net of their own branch of the tree
# that keeps them within the limits (flow/tmn/eco_clock.tcl, in its nearest mode). The rest of the
# round is that of the rounds before, without their clock step (flow/flow.mk).
#
# The clock step of the first two rounds moves port registers beyond the limit less
# TMN_ECO_CLOCK_TRIGGER_PS onto the net of their branch whose clock fits best, which can lie up to
# TMN_ECO_CLOCK_PORT_REACH_UM away. On run 029 it hung u_regs.frames[*] and u_clkgen.cfg_enable
# on a net whose driver stood 50 to 57 um from them, and u_valid's last stages on one 30 to 60 um
# from them; the second round added more pins to the first of these nets. Sign-off then read 73.0
# ps of clock slew at TT on those registers (limit 60, 8 pins over), and a hold miss of 8.2 ps at
# FF at pair_eol, which the second round had moved 18.9 um: the route gave its new net 15 ps more
# clock delay at SS than the placement estimate by which the round's hold repair had judged it.
# A nearby net lays short wires, whose estimate is close to what the route gives, so this round
# judges a pin by its distance only. A port register may take a net on which its clock stays
# within the limit less TMN_ECO_SLEW_PORT_MARGIN_PS, in the flow's reading, which sign-off reads
# about 7% shorter (flow/tmn/eco_check.tcl).
set ::tmn_eco_clock_nearest 1
source $::env(TMN_FLOW)/eco_clock.tcl
