First placement and global route
================================

The flow's first full run (commit 63920a4, ``make floorplan place grt``) put
the synthesized netlist of 73,226 cells on the plan's floorplan, stitched
eight scan chains of 1,352 to 1,353 flip-flops with one lockup latch, placed
it and routed it globally.

Placement met setup with a worst slack of +0.46 ns with ideal clocks. Global
route left an overflow of 184 (Metal2 168, Metal4 12, Metal3 4), 22 slew and
26 capacitance limits broken, and a worst slack of +0.14 ns. Utilization was
51.8%.

The overflow sat at the two ends of the 40 um gap between the east bank
columns and at the corner where the trajectory store meets bank 6, which is
where the north-south crossing of rows B and C leaves the gaps (finding R8).
The router's default 50 rounds left 1,044; 200 rounds moved most of the
crossing onto TopMetal1. The broken limits were mostly on the trajectory
store's bank inputs. The fixes are in *Crossing without overflow*.
