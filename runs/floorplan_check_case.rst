Floorplan check on a faulty layout
==================================

The floorplan check was run on ``tests/cases/floorplan_turned_sram.def``, a small
partition with an SRAM turned by 90 degrees, a cell inside its halo, the clock pin
on the west edge, no supply net, a plain flop and an unstitched chain:

::

   FLOW_LEVEL=rrf_engine FLOW_BUILD=build/flow/rrf_engine \
   FLOW_ENGINE_VIEWS=build/flow/rrf_engine/views \
   FLOW_CHECK_DEF=tests/cases/floorplan_turned_sram.def \
   openroad -no_init -exit checks/floorplan_check.tcl

It exited 1:

::

   FAIL utilization: 16.5% of the level's own area after placement, started at 62%
   FAIL orientation/u_bank.u_macro: R90
   FAIL keep_outs: 1 cells inside macro halos or partitions u_next
   FAIL supply_net: VDD is missing
   FAIL sram_straps/u_bank.u_macro: 0 of 2 supply bands crossed by a Metal5 VDD strap
   FAIL pin_edges: 1 pins off their edge {clk on west, not north}
   FAIL layers/grid: supply on
   FAIL chain/scan_in[0]: 0 successors after 0 flops
   FAIL chains: 0 own chains of 1
   FAIL scan_swap: 0 mux-d flops, 1 plain flops left
   FAIL: 10 misses in tests/cases/floorplan_turned_sram.def

Its first version stopped with a Tcl error where the supply net was missing; that
still failed the run, and the missing net is now an item of its own. The same
check passes the full-size partition and fails the full-size top on its outline.
