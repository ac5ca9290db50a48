# Liberty model of tmn_top in the functional mode at one corner (TMN_CORNER), from the final
# database and the SPEF of that corner. Only that corner's Liberty is loaded: with several corners
# in one session the fast model takes the slow clock-to-output.
set corner $::env(TMN_CORNER)
suppress_message STA 1212
foreach lib $::env(TMN_LIBS) {
  read_liberty $lib
}
read_db $::env(TMN_ODB)
read_spef $::env(TMN_SPEF)

# The model's constraints have no driving cell: write_timing_model would count the clk port's
# driving cell into every arc, and the chip's own driver would then be counted twice.
source [file dirname [info script]]/model.sdc
write_timing_model -library_name tmn_top_$corner -cell_name tmn_top $::env(TMN_LIB)

# Note in the library
set file [open $::env(TMN_LIB)]
set text [read $file]
close $file
set note "tmn_top, functional mode at $corner, arcs to clk rising; the memories inside have a typical view only"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "no comment line in $::env(TMN_LIB)"
}
set file [open $::env(TMN_LIB) w]
puts -nonewline $file $text
close $file
