# The top's spare modules (slice floorplan document, "Spare cells")

source [file join [file dirname [info script]] .. spares spares.tcl]

# Centres in um: rows 26 um apart across the strip, 36 um between centres in a row and the rows
# offset by half of that, so that every point of the strip lies within 24 um (Manhattan) of a
# centre. The north row lies in the strip that the ceded revision gives up, whose change places
# its modules again below the new edge.
set slice_spare_points {
  3 183  36 183  72 183  108 183  144 183  180 183  216 183  252 183  288 183  324 183  360 183  396 183  432 183  468 183  504 183  540 183  576 183  612 183  648 183  684 183  720 183  756 183  774 183
  18 209  54 209  90 209  126 209  162 209  198 209  234 209  270 209  306 209  342 209  378 209  414 209  450 209  486 209  522 209  558 209  594 209  630 209  666 209  702 209  738 209  774 209
  3 235  36 235  72 235  108 235  144 235  180 235  216 235  252 235  288 235  324 235  360 235  396 235  432 235  468 235  504 235  540 235  576 235  612 235  648 235  684 235  720 235  756 235  774 235
  18 261  54 261  90 261  126 261  162 261  198 261  234 261  270 261  306 261  342 261  378 261  414 261  450 261  486 261  522 261  558 261  594 261  630 261  666 261  702 261  738 261  774 261
}
insert_spares $slice_spare_points clk_core $::spare_module_top
