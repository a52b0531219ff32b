# The card at the new budget does not place

- Netlist: `make synth` on the RTL of 863437b (52,530 LUT4, 3,598 CCU2C, 233 DPR16X4, 39,938 FF, 192 DP16KD, 6 MULT18X18D; 62,945 packed logic cells, 75.3 %)
- Command: `make seeds SEEDS="1 2 3 4"` on 2834612 (bands of 14 and 13 logic rows, eleven-column slice regions, every other unit in its own region, static placer, router1)
- Diagnostic runs, all static placer unless named: `PLACER=heap` and `PLACER=sa` on the same floorplan; copies of `flow/floorplan_table.py` with the core over every row outside the bands ("core everywhere"), with every unit but the side controls in one region outside the bands ("one outer region"), and with every unit in it ("all outside"); the modes of `flow/floorplan.py` in fa34990 (`FLOORPLAN_MODE=loose`, `bands`, `sites`), once with the bands of 78a8341 (33 and 28 rows, "tall"); and one run with no `--pre-place` script at all
- Tree: the diagnostic runs were made on copies of 2834612 or ffef7b9 that differ only in the change named in each row; the modes were committed afterwards in fa34990
- Tools: Yosys 0.69+post, nextpnr-0.11.1, up to twelve runs side by side on the shared 15-core machine
- Follows `runs/pnr-f5bce88` (the baseline)

The committed floorplan never finished placement. On all four seeds the static placer's analytical phase ended after about ten minutes with the overlap at 16 to 17 % of the logic cells, and the strict legalisation of the 74,811 cells then ran for 78, 94 and 116 minutes on seeds 3, 1 and 4 and stopped with `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` Seed 2 was still legalising after three hours when this record was written. No placement, timing or routing figure of the committed floorplan exists.

| Run | Constraints | Outcome |
|---|---|---|
| seven-column slice regions (1fb9ff3), seeds 1 to 4, and a placement-only copy of seed 1 | every cell in its region | still legalising after about 30 min on every seed; stopped to widen the slice regions |
| committed, seeds 1 to 4 | every cell in its region | strict legalisation failed after 78, 94 and 116 min (seeds 3, 1, 4); seed 2 still legalising after 180 min |
| heap placer, seed 1, seven-column slices (f0519ec) | every cell | `Unable to find legal placement for cell 'core.bid_side.g_slice[1].slice.prefetch_word_TRELLIS_FF_Q_9'` |
| heap placer, seeds 1 and 2 | every cell | no analytical iteration finished in 30 min; stopped |
| annealing placer, seeds 1 and 2 | every cell | initial placement stalled at 71,000 and 88,500 of 103,204 cells; stopped |
| core everywhere, seeds 1 to 3 | every cell, the core over all rows outside the bands | legalising after 29 min; stopped |
| one outer region, seeds 1 to 3 | bands and side controls as committed, the rest in one region | legalising after 42 min; stopped |
| `loose`, seeds 1 to 4 | band cells, carry chains and LUT RAM | legalising after 27 min; stopped |
| `loose`, tall bands, seeds 1 to 3 | the same, bands of 33 and 28 rows | legalising after 32 min; stopped |
| `bands`, tall bands, seed 1 | band cells only | legalising after 14 min; stopped |
| `sites`, seed 1 | block RAM sites only | placed in about 15 min |
| no floorplan, seed 1 | none | placed in about 10 min |

So the netlist itself places: with only the block RAM sites fixed it legalises in minutes, and so does the book side alone with the card's band, sites and eleven-column slice regions (`runs/ooc-f0519ec`). What stops it is the region constraints on the band cells in the presence of the rest of the card. nextpnr's static placer does not see regions in its analytical solve, so it spreads other units into the bands and pulls the slices towards their loads, and its strict legaliser then searches around each cell's solver position and can rip up only cells outside clusters. The heap placer's legaliser and the annealing placer's initial placement stall in the same way. With only the bands' cells held (`bands`), even bands of 33 and 28 rows did not legalise, while the baseline of f5bce88 placed in about 15 minutes with more constraints (seven-column slice regions, group, result and control regions over the same tall bands, and regions for the feeds and the publisher). The difference left between the two is the netlist after the cell budget and book side work (per-unit reset copies, per-half-word enable copies in the slices, hash key tables, the early decisions), which was not separated further; placing the netlist of f5bce88 with the floorplan of fa34990 would separate it.

The placement with block RAM sites only (`sites`, seed 1) is the one figure of the new netlist at full size. Read against the committed floorplan, 40,398 of its 103,308 cells lie outside their regions, among them 5,111 cells of other units in the bid band and 4,221 in the ask band, so it says nothing about whether the partition routes. After placement:

| Clock, MHz after placement | Target | Baseline f5bce88 | `sites`, seed 1 | no floorplan, seed 1 |
|---|---|---|---|---|
| `clk_core` | 75 | 36.12 | 45.72 | 53.12 |
| `clk_tx` | 125 | 91.73 | 60.88 | 77.67 |
| `rgmii_a_rxc` | 125 | 126.73 | 110.72 | 86.30 |
| `rgmii_b_rxc` | 125 | 111.61 | 126.65 | 87.91 |
| `rgmii_p_rxc` | 125 | 358.68 | 341.30 | 285.06 |
| `clk_25m` | 25 | 100.60 | 110.17 | 66.78 |

Its worst paths after placement (`make paths` on the same placement, seed 1 again with `--no-route`):

| Clock | Path | Delay | Levels | Cause |
|---|---|---|---|---|
| `clk_core` | arbiter requester `word_any` to the clock enable of the 512-bit `map` | 21.87 ns (20.16 routing) | 6 | one enable net to 512 flops spread over the middle of the die |
| `clk_core` | publish FIFO `write_open` to the publisher's `build_state` enable | 16.96 ns | 13 | publisher and its FIFO apart, 13 levels |
| `clk_core` | key table `g_hold[1].hold` to lane 1's output header LUT RAM write data | 16.47 ns | 9 | key table placed away from its lane |
| `clk_tx` | `reset_tx_p.rst` to the publish FIFO's enables | 16.43 ns (15.55 routing) | 2 | the port's reset synchronizer placed far from its FIFO |
| `rgmii_a_rxc` | `reset_rx_a.rst` to the MAC's `out_first` reset | 9.03 ns | 4 | reset spread over the feed |
| `rgmii_b_rxc` | `reset_rx_b.rst` to the MAC's `out_first` reset | 7.90 ns, met | 4 | |

Without the regions nothing keeps a unit together, so these say more about the placement than about the RTL, except the requester's 512-flop enable, which is a fan-out the arbiter should split per word.

Its wire demand (`flow/congestion_placed.py`) peaks at 9,353 per 8-by-8 block at columns 64 to 71, rows 40 to 47, where the merge (30 %), lane 2 (20 %), the publisher (17 %) and lane 0 (10 %) meet, against 7,600 in the baseline. The book sides' block RAM rows follow at 6,500 to 7,300 per block, 89 to 100 % of it the sides' own nets. By unit the half-perimeter wire is 174,016 tiles for the bid side, 169,743 for the ask side, 58,254 for the publisher and 43,534 to 49,558 for each lane.

What follows from this: the partition cannot be tested with nextpnr 0.11.1's placers as they stand, because none of them legalises a card whose book bands are held by region constraints. The next step is to place the bands' cells before the rest, by fixing them to the sites that a run of the book sides alone gives (the side alone places in minutes), so that the solver sees the bands as full, or to write the legalisation into the regions ourselves after a `sites` placement. Neither was done in this session.

Not checked: any routed figure, hold, crossings, the bitstream and the receive delays on the card.
