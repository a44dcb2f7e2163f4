Partition rebuilt from a clean checkout
=======================================

The partition was rebuilt from a clean checkout of commit cf00c1f, which
froze its outline in the flow settings, with ``make mcr_part-final
mcr_part-views mcr_part-final-picture`` at 6 threads. The stages took 21 s
(synthesis), 25 s (floorplan), 35 s (placement), 19 s (clock tree), 13 s
(global route), 14 s (detailed route), 12 s (final database) and 15 s (GDS).

The final DEF and netlist were byte for byte those of the signed-off
partition of run 005, so that sign-off verdict holds for the committed
scripts. The GDS files differ, which was not analysed further; the stream
writer's time stamps are the likely cause, and no GDS comparison was run.

``make signoff`` as a whole, from a clean checkout through both levels'
sign-off, has not been run yet.
