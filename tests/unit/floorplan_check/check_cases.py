#!/usr/bin/env python3
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
import floorplan_regions as plan     # noqa: E402

BID, TAG = plan.SIDES[0][0], plan.SIDES[0][1]
SIDES = [(side, tag) for side, tag, _ in plan.SIDES]
SITES_AT = {(x, y): {"TRELLIS_COMB": 8, "TRELLIS_FF": 8}
            for x in range(plan.LOGIC_COLUMNS[0], plan.LOGIC_COLUMNS[1] + 1) for y in plan.LOGIC_ROWS}


def centre(region):
    x0, y0, x1, y1 = plan.REGIONS[region][0]
    row = plan.logic_rows(y0, y1)[len(plan.logic_rows(y0, y1)) // 2]
    return (x0 + x1) // 2, row


class Card:
    def __init__(self):
        self.design = plan.Design()
        self.placement = {}
        self.free = collections.defaultdict(lambda: 8)

    def add(self, name, kind, tile, site=""):
        self.design.add_cell(name, kind, "LOGIC", {})
        self.placement[name] = (*tile, site)

    # Cells of one kind packed into a region's tiles from its first logic tile on.
    def fill(self, prefix, region, number, kind="TRELLIS_COMB"):
        tiles = sorted(plan.tiles(plan.REGIONS[region]), key=lambda tile: (tile[1], tile[0]))
        placed = 0
        for tile in tiles:
            while placed < number and self.free[(kind, tile)] > 0:
                self.add(f"{prefix}{placed}", kind, tile)
                self.free[(kind, tile)] -= 1
                placed += 1
        assert placed == number, f"{region} has no room for {number} cells"

    def check(self):
        assigned, unplaced = plan.assign(self.design)
        failures, _ = plan.check_placement(self.design, assigned, self.placement, SITES_AT,
                                           plan.REGIONS, plan.SITES, SIDES)
        return [f"no region for {name}" for name in unplaced] + failures


def good_card():
    card = Card()
    for prefix, sites in plan.SITES:
        for block, site in enumerate(sites):
            column, row = (int(part[1:]) for part in site.split("/")[:2])
            card.add(f"{prefix}ram.0.{block}", "DP16KD", (column, row), site)
    for word in (3, 10):
        card.add(plan.slice_prefix(BID, word) + "compare_LUT4", "TRELLIS_COMB", centre(f"{TAG}_slice{word}"))
    card.add(BID + "queue_head_LUT4", "TRELLIS_COMB", centre(f"{TAG}_control"))
    card.add("core.merge.state_LUT4", "TRELLIS_COMB", centre("core"))
    card.add("port_a.mac_first_LUT4", "TRELLIS_COMB", centre("feed_a"))
    card.add("control.hub.state_LUT4", "TRELLIS_COMB", centre("control"))
    return card


# One placement that keeps every rule, then one that breaks each rule once.
def main():
    cases = []

    cases.append(("good placement", good_card(), None))

    card = good_card()
    band = plan.BANDS[TAG]
    card.placement["core.merge.state_LUT4"] = (60, plan.logic_rows(*band)[2], "")
    cases.append(("core cell inside the bid band", card, "inside the bid band"))

    card = good_card()
    name = plan.slice_prefix(BID, 3) + "compare_LUT4"
    card.placement[name] = (*centre(f"{TAG}_slice10"), "")
    cases.append(("slice 3 cell in slice 10's columns", card, f"outside {TAG}_slice3"))

    card = good_card()
    name = plan.slice_prefix(BID, 3) + "ram.0.1"
    card.placement[name] = (4, plan.SIDES[0][2], plan.ebr_site(4, plan.SIDES[0][2]))
    cases.append(("slice 3 block RAM on the free pair", card, "block RAMs of " + plan.slice_prefix(BID, 3)))

    card = good_card()
    card.add("core.lanes[0].input_fifo.ram.0.0", "DP16KD", (58, 22), plan.ebr_site(58, 22))
    cases.append(("lane block RAM in the bid side's row", card, "block RAM core.lanes[0].input_fifo.ram.0.0"))

    card = good_card()
    sites = len(plan.tiles(plan.REGIONS[f"{TAG}_slice3"])) * plan.SITES_PER_TILE
    card.fill(plan.slice_prefix(BID, 3) + "fill_LUT4_", f"{TAG}_slice3", int(0.82 * sites))
    cases.append(("slice region at 82 %", card, f"{TAG}_slice3 filled with"))

    # Six or seven slice cells in every tile of the band, 78 % in all, keep each slice region
    # under its own limit and the band above its 75 %.
    card = good_card()
    owner = {}
    for word in range(plan.WORDS):
        for tile in plan.tiles(plan.REGIONS[f"{TAG}_slice{word}"]):
            owner.setdefault(tile, word)
    for number, (tile, word) in enumerate(sorted(owner.items())):
        for index in range(7 if number % 4 == 0 else 6):
            card.add(plan.slice_prefix(BID, word) + f"fill_LUT4_{tile[0]}_{tile[1]}_{index}", "TRELLIS_COMB", tile)
    cases.append(("bid band at 78 %", card, f"{TAG} band filled with"))

    card = good_card()
    sites = len(plan.tiles(plan.REGIONS["control"])) * plan.SITES_PER_TILE
    card.fill("control.fill_LUT4_", "control", int(0.82 * sites))
    cases.append(("control region at 82 %", card, "control filled with"))

    card = good_card()
    card.add("stray_LUT4", "TRELLIS_COMB", centre("core"))
    cases.append(("cell that no rule names", card, "no region for stray_LUT4"))

    passed = failed = 0
    for title, card, expected in cases:
        failures = card.check()
        if expected is None:
            good = not failures
        else:
            good = any(expected in failure for failure in failures)
        print(f"{'PASS' if good else 'FAIL'} {title}: " + ("; ".join(failures[:3]) or "check passed"))
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
