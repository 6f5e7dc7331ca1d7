================================================================================
place-11    Table update registers moved onto their drivers
================================================================================

Trial of placement repair on route-20's global placement (build folder
/var/cache/brecon/trial31, cores 10 to 14, 5 threads), with one step added
to flow/place.tcl ahead of the electrical repair: each of the 112 table
update registers of the eight lanes (``update_valid``, ``update_slot``,
``update_fill_enable``, ``update_fill``, ``update_mask``,
``update_trunc``) is moved onto the cell that drives its D input, and the
stage's detailed placement legalizes it with the rest. route-20 had routed
0.7 to 1.2 ns short of func setup at slow on exactly these registers,
which global placement had put beside the slot array (runs/route-20.rst,
section 5).

Figures are func setup at slow on the placement estimate with ideal clocks,
read with the same script on both placed databases.

============================================  ===========  ===========
Figure                                        route-20     place-11
============================================  ===========  ===========
First setup repair (stage log)                -1.865 ns    -1.178 ns
Chain cells removed                           86           31
Second setup repair (stage log)               -0.248 ns    -0.248 ns
Worst endpoint at an update register          -0.68 ns     +0.14 ns
Update registers into the slot array          not read     +1.15 ns
Worst clk_core endpoint                       -0.68 ns     -0.48 ns
Design area after the stage                   1,798,524    1,793,304
============================================  ===========  ===========

The worst clk_core endpoints of place-11 are lane 5's ``lookup`` register
(-0.48 ns) and the lanes' ``received`` counts (-0.22 ns at most), which
stay inside the lane. Both stage logs end at -0.248 ns over all path
groups; which path sets that figure was not read. The step is in
flow/place.tcl from the commit that adds this record; no tree stage,
routing or sign-off has run with it.
