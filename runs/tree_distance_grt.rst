Global route timing of the 100 um tree
======================================

*Core clock tree levels and clock gates* put the core tree's buffers 100 um
apart (``-distance_between_buffers 100``), judged on placement estimates at
the tree stage. The first run of the whole present flow with that tree
(``make grt`` at commit e2cb3b8, present netlist) ended on the global routes
at -88.3 ps of setup, TNS -1.69 ns and -126.1 ps of hold, against +3.1 ps
and +6.4 ps after the repairs on placement estimates. This record reads the
paths of that run and gives the cause and the fix.

Reading
-------

The database ``grt.odb`` of that run was read back in OpenROAD with both
corners, the func constraints (scan enable free, as the flow times it) and
the parasitics estimated from its stored global routes
(``estimate_parasitics -global_routing``, which gave the stage's own last
figures again), then with placement estimates, on 4 threads:

::

   === GR
   worst slack max -88.34
   worst slack min -126.14
   tns max -1691.49
   === placement estimate
   worst slack max 28.66
   worst slack min 10.00

The clock skew reports (``report_clock_skew``) of ``core_clk`` give the
cause at once. On the global routes the latest register reads 603.9 ps at
SS and the worst hold pair 256.7 ps against 471.4 ps at FF; on placement
estimates the latest register reads 461.0 ps at SS and the hold skew of
the worst pair is 128.1 ps the other way:

::

   Clock core_clk (global routes, SS, setup)
    603.89 source latency g_engine[1].u_slice_engine.u_substream_mux.u_balance_store.word_held[1]$_SDFFE_PP0P_/CLK ^
   -232.64 target latency g_engine[1].u_slice_engine.u_substream_mux.u_chunk_store.u_pend_gate.u_icg/CLK ^
   Clock core_clk (global routes, FF, hold)
    256.73 source latency g_engine[1].u_slice_engine.u_pixel_stage.ring[1][260]$_SDFF_PP0_/CLK ^
   -471.38 target latency g_engine[1].u_slice_engine.u_pixel_stage.plan[66]$_SDFF_PP0_/CLK ^
   --------------
   -238.76 hold skew

The worst setup path (a chunk builder clock gate's enable, -88.3 ps) and
the worst hold path (an SRAM write-data input of engine 1's chunk store,
-118.4 ps at FF) both have a late clock through the same kind of net. The
launching clock of the setup path, at SS:

::

   16   55.7   29.3   93.4  301.6 ^ clkbuf_4_14_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
    1    0.8   25.0  149.2  450.8 ^ clock_balance34999/Y (BUFx2_ASAP7_75t_SL)

and the capturing SRAM clock of the hold path, at FF:

::

   16   57.0   18.0   79.3  213.9 ^ clkbuf_4_14_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
    1    1.0   18.3  133.7  347.6 ^ clock_balance34987/Y (BUFx2_ASAP7_75t_SL)

A ``BUFx2`` with 1 fF of load takes about 10 ps at FF, so about 120 ps of
each line is the wire from the level-4 buffer to the balancing chain. With
buffers 100 um apart the builder leaves out the buffers of levels 5 to 7:
the output net of each level-4 buffer reaches 16 loads (the level-8 buffers
and their balancing chains) in one net. An odb script over the routed
guides of ``grt.odb`` gives, for the 16 level-4 nets of the register tree,
the farthest load 82 to 132 um from the driver and 164 to 326 um of global
route each (``clkbuf_4_15_0``: 132.0 um and 309.5 um; ``clkbuf_4_6_0``:
89.5 um and 325.5 um). A long branched net of this kind has a large
wire delay (its resistance to the far loads times the capacitance behind
them). The same launching clock timed once on placement estimates and
once on the global routes (both corners loaded, SS, input pins shown) gives
the wires' share:

::

   placement estimates
            26.2  237.2 ^ clkbuf_4_14_0_core_clk_regs/A (BUFx12f_ASAP7_75t_SL)
     45.5   31.1  268.3 ^ clkbuf_4_14_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
            36.0  304.3 ^ clock_balance34999/A (BUFx2_ASAP7_75t_SL)
   global routes
            60.6  268.8 ^ clkbuf_4_14_0_core_clk_regs/A (BUFx12f_ASAP7_75t_SL)
     55.7   32.8  301.6 ^ clkbuf_4_14_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
           115.9  417.5 ^ clock_balance34999/A (BUFx2_ASAP7_75t_SL)

The wire into the balancing chain takes 115.9 ps on the global routes
against 36.0 ps on the estimates, and the level-2 wire into the level-4
buffer 60.6 ps against 26.2 ps: the routes of these long branched nets are
two to three times slower than their Steiner estimates, and the tree was
built and balanced on the estimates.

Fix
---

``flow/cts.tcl`` goes back to the builder's own distance between buffers
(the tree of the run at commit 90d3ea1, which reached the global routes at
-9.9 ps of setup and -11.9 ps of hold on the netlist of commit 8bd4c3f).
Its insertion at SS is over the 350 ps limit on both trees, so that item
stays open (``signoff/pending``, clock_tree).

Result
------

``make grt`` at commit 49435e4 rebuilt the tree, its repairs and the global
routes from the same placement (present netlist, 8 threads, 48 minutes):

.. list-table:: Global routes of the present netlist
   :header-rows: 1

   * - Tree
     - After the repairs on estimates
     - Global routes, before repair
     - Global routes, after 50 moves
     - Overflow
   * - buffers 100 um apart (commit e2cb3b8)
     - +3.1 ps, hold +6.4 ps
     - -168.1 ps, hold -92.3 ps
     - -88.3 ps, TNS -1.69 ns, hold -126.1 ps
     - none, 26.2%
   * - builder's distance (commit 49435e4)
     - +2.5 ps, hold +7.0 ps
     - -180.0 ps, hold -78.0 ps
     - -13.9 ps, TNS -0.06 ns, hold -49.3 ps
     - none, 26.4%

With the builder's distance the five setup misses left are clock-gate
enables of the chunk builders and one chunk store (-13.9 to -6.4 ps). The
hold misses at FF are registers of engine 1 (``recon_history``,
``u_bp_search``, -49.3 to -35.5 ps in the worst eight), behind leaf buffers
whose level-8 driver stands 40 to 55 um beside their group, where the same
kind of wire takes about 100 ps at FF on the global routes:

::

      17   50.5    8.2   13.3  269.2 ^ clkbuf_8_227__f_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
       9    7.2   22.6  115.0  384.2 ^ clkbuf_leaf_1911_core_clk_regs/Y (BUFx8_ASAP7_75t_SL)

The routed design is repaired for hold by the eco stage on extracted
wires. The tree itself is still built and balanced on Steiner estimates of
its wires (19 ohm/um, the M5 figure), which these runs show to be two to
three times faster than the global routes of long branched clock nets; a
tree built on a wire model that matches its routes has not been tried.
