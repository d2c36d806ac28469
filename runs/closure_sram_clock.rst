SRAM clock offsets after routing
================================

The own clock report failed at SS on the clean-checkout run of 2970765::

   FAIL SS macro_offset: macros 36.4 ps before the register mean on average, each within 20.0 to 60.0 ps early compute/buffers/in0_lo/macro 0.4 ps

Diagnosis
---------

The offsets were read at SS with derates off, as the clock report reads
them, on the tree stage's database (placement parasitics), the global-route
database (global-route parasitics) and the final database with its SPEF
(``flow/diag/sram_clock.tcl``). The register mean is over the 4,373
registers of ``clk``.

.. list-table:: Early offset of each SRAM clock pin from the register mean at SS, ps
   :header-rows: 1

   * - SRAM
     - Tree
     - Global route
     - Extracted
   * - in0_hi
     - 35.9
     - 36.4
     - 23.6
   * - in0_lo
     - 36.1
     - 31.7
     - 0.4
   * - in1_hi
     - 36.6
     - 41.9
     - 37.4
   * - in1_lo
     - 39.4
     - 43.8
     - 37.6
   * - l1_hi
     - 25.3
     - 27.5
     - 46.2
   * - l1_lo
     - 42.9
     - 55.6
     - 54.5
   * - l2_hi
     - 40.6
     - 32.4
     - 41.1
   * - l2_lo
     - 37.2
     - 33.3
     - 50.8
   * - weight_mem
     - 39.3
     - 44.3
     - 36.7
   * - mask_mem
     - 39.9
     - 44.9
     - 35.8
   * - Register mean
     - 457.6
     - 469.3
     - 411.8

From global route to extraction the register mean came 57.5 ps earlier,
while each SRAM branch moved by its own amount, 26 to 76 ps. The in0_lo
branch taps ``delaybuf_16_clk`` near the root and has four BUFx2 delay
stages spread over about 100 um of M4 and M5 before its BUFx12f. Its path
shows where the difference comes from (SS, ps)::

                                  global route   extracted
   tap input (delaybuf_16_clk/Y)      177.1         140.0
   clkbranch_sram_8_delay1 load       9.6 fF        11.0 fF
   in0_lo/macro/clk                   437.6         411.4
   branch delay, tap to pin           260.5         271.4

The tree above the tap is built of BUFx24 stages, whose delay fell with the
extracted wire load, and it came 37 ps earlier. The branch is built of
BUFx2 stages driving long wires, and its delay follows the wire
capacitance, which extraction put higher than global routing did on these
nets. The branches are tuned on placement parasitics after the tree, so no
earlier stage could see this.

Fix
---

``flow/clock_retune.tcl`` runs in the ECO stage on the extracted block,
before the setup repair (its messages are FLW-0940 to FLW-0943 since the
routing ECO was merged; the runs below printed them as FLW-0930 to
FLW-0933). It reads each SRAM offset at the slow corner with
derates off, and for a branch outside 25 to 55 ps (inside the 20 to 60 ps
window, to leave room at TT and FF) it swaps one buffer of that branch a
round to a faster or slower Vt, nearest the tap first, and reads the SPEF
again. Vt swaps keep every pin shape, so the routing stands. On the final
database of the run of 2970765 it took three swaps on in0_lo and one on
in0_hi::

   [INFO FLW-0931] SRAM compute/buffers/in0_lo/macro at 0.4 ps: clkbranch_sram_8_delay0 to BUFx2_ASAP7_75t_L
   [INFO FLW-0931] SRAM compute/buffers/in0_lo/macro at 8.1 ps: clkbranch_sram_8_delay0 to BUFx2_ASAP7_75t_SL
   [INFO FLW-0931] SRAM compute/buffers/in0_lo/macro at 12.6 ps: clkbranch_sram_8_delay1 to BUFx2_ASAP7_75t_L
   [INFO FLW-0933] SRAM compute/buffers/in0_lo/macro clock 28.4 ps before the register mean after 4 swaps
   [INFO FLW-0933] SRAM compute/buffers/in0_hi/macro clock 31.6 ps before the register mean after 4 swaps

A fix at the source, with the delay stages kept together at the tap so that
the long wire is driven by the branch's BUFx12f, was considered and not
made: it changes every branch and needs a full run to judge.

On the release run (:doc:`route_run4`) routing left in0_lo at 24.6 ps and
l1_hi at 71.5 ps. The ECO moved in0_lo to 31.8 ps with one swap, and l1_hi
to 56.3 ps, after which its branch had no slower Vt left. The own clock
report then passed at SS, TT and FF, with the SRAMs 39.8, 39.3 and 38.2 ps
early on average.
