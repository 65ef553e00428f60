# The spine's M5 straps, shared by the floorplan, which keeps the ping-pong
# SRAMs' pins clear of them, and the power grid, which draws them. Each
# pitch holds a VDD_AON and a VSS strap, both of the given width and spacing;
# the offset is the first strap's west edge. Units are um.
set m5_straps {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
