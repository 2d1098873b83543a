# The lane's spare modules (lane floorplan document, "Spare cells")

source [file join [file dirname [info script]] .. spares spares.tcl]

# Centres in um: a checkerboard of 22 um, so that every row of the standard-cell area lies
# within 24 um (Manhattan) of a centre. Points that fell on a memory were dropped. The module
# at (22, 48) is legalized about 2.7 um east, which left cells at (20, 67.5) 25.2 um from
# every centre, so the one above it stands at x = 41 rather than 42.5.
set lane_spare_points {
  22 6     66 6     42.5 26  22 48    66 48    41 70
  22 92    66 92    3.08 114 44 114   83.86 114
  22 136   66 136   3.08 158 44 158   83.86 158
  22 170.72 66 170.72
}
insert_spares $lane_spare_points clk_core
