# Floorplan check

import argparse
import re
import sys

import odb

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01
MIN_ROW_WIDTH_UM = 14.0
# A follow-pin rail between two M5 strap pairs is at most half their 5.4 um pitch from a via stack, so a
# rail end beside an SRAM may be no further than that from its last via stack (M2 to M3 cut)
MAX_RAIL_STUB_UM = 2.7
RAIL_VIA_PREFIX = "VIA23"
SRAM_MASTER = "fakeram_256x128"
SRAM_ORDER = ["rb0", "rb1", "g0", "g1", "g2", "c0", "c1", "c2", "c3"]
SRAM_ORIENTS = ["R0", "MY", "R0", "MY", "R0", "MY", "R0", "MY", "R0"]
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ["M8", "M9"]
SCAN_CHAINS = 16


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def north_order(one_bit_user):
    return (bus("s_axis_tdata", 24) + bus("s_axis_tuser", 2)
            + ["s_axis_tlast", "s_axis_tvalid", "s_axis_tready"]
            + bus("m_axis_tdata", 96) + [one_bit_user, "m_axis_tlast", "m_axis_tvalid", "m_axis_tready"])


def west_order():
    return (bus("s_axil_awaddr", 8) + ["s_axil_awvalid", "s_axil_awready"]
            + bus("s_axil_wdata", 32) + bus("s_axil_wstrb", 4) + ["s_axil_wvalid", "s_axil_wready"]
            + bus("s_axil_bresp", 2) + ["s_axil_bvalid", "s_axil_bready"]
            + bus("s_axil_araddr", 8) + ["s_axil_arvalid", "s_axil_arready"]
            + bus("s_axil_rdata", 32) + bus("s_axil_rresp", 2) + ["s_axil_rvalid", "s_axil_rready"]
            + ["clk", "lite_clk", "rst_n", "lite_rst_n", "scan_en"]
            + bus("scan_in", 16) + bus("scan_out", 16))


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"cannot read {path}")
    return db, db.getChip().getBlock()


class Check:
    def __init__(self, block, settings, stage):
        self.block = block
        self.settings = settings
        self.stage = stage
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []

    def um(self, value):
        return value / self.dbu

    def fail(self, group, text):
        self.failures.append((group, text))
        print(f"  FAIL {group}: {text}")

    def utilization(self):
        core = self.block.getCoreArea()
        core_area = self.um(core.dx()) * self.um(core.dy())
        used = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            # Count logic and SRAMs only, since taps and end caps are physical cells
            if master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"):
                continue
            used += self.um(master.getWidth()) * self.um(master.getHeight())
        percent = 100.0 * used / core_area
        print(f"  {self.stage} utilisation {percent:.1f}% ({used:.0f} of {core_area:.0f} um2, cells and SRAMs)")
        return percent

    def check_utilization(self):
        percent = self.utilization()
        if abs(percent - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
            self.fail("utilisation", f"{percent:.1f}% is outside {TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    def check_outline(self):
        die = self.block.getDieArea()
        width, height = self.um(die.dx()), self.um(die.dy())
        print(f"  die {width:.3f} x {height:.3f} um")
        if width <= height or abs(width / height - 2.0) > 2.0 * ASPECT_TOLERANCE:
            self.fail("outline", f"die {width:.3f} x {height:.3f} um is not 2:1 with the long edge north")

    def srams(self):
        found = {}
        for inst in self.block.getInsts():
            if inst.getMaster().getName() != SRAM_MASTER:
                continue
            match = re.search(r"(?:^|[./])u_sram_([a-z]+[0-9])[./]", inst.getName())
            found[match.group(1) if match else inst.getName()] = inst
        return found

    def check_macros(self):
        die = self.block.getDieArea()
        core = self.block.getCoreArea()
        found = self.srams()
        if sorted(found) != sorted(SRAM_ORDER):
            self.fail("macros", f"expected SRAMs {SRAM_ORDER}, found {sorted(found)}")
            return
        by_x = sorted(SRAM_ORDER, key=lambda tag: found[tag].getBBox().xMin())
        if by_x != SRAM_ORDER:
            self.fail("macros", f"west-to-east order is {by_x}")
        for tag, orient in zip(SRAM_ORDER, SRAM_ORIENTS):
            inst = found[tag]
            box = inst.getBBox()
            if inst.getOrient() != orient:
                self.fail("macros", f"u_sram_{tag} is {inst.getOrient()}, not {orient}")
            offset = box.yMin() - core.yMin()
            if offset < 0 or offset >= self.m4_pitch:
                self.fail("macros", f"u_sram_{tag} is {self.um(offset):.3f} um off the core's south edge")
            off_track = self.pins_off_track(inst)
            if off_track:
                self.fail("macros", f"u_sram_{tag} has {off_track} pin centres off the M4 tracks")
            if box.xMin() < die.xMin() or box.xMax() > die.xMax() or box.yMin() < die.yMin() or box.yMax() > die.yMax():
                self.fail("macros", f"u_sram_{tag} is outside the die")
        tags = list(found)
        for index, first in enumerate(tags):
            for second in tags[index + 1:]:
                a, b = found[first].getBBox(), found[second].getBBox()
                if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                    self.fail("macros", f"u_sram_{first} overlaps u_sram_{second}")
        self.check_halos(found)

    @property
    def m4_pitch(self):
        grid = self.block.findTrackGrid(self.block.getDataBase().getTech().findLayer("M4"))
        rows = grid.getGridY()
        return rows[1] - rows[0]

    def pins_off_track(self, inst):
        grid = self.block.findTrackGrid(self.block.getDataBase().getTech().findLayer("M4"))
        rows = grid.getGridY()
        first, pitch = rows[0], rows[1] - rows[0]
        count = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer().getName() != "M4":
                        continue
                    centre = (geometry.yMin() + geometry.yMax()) // 2 + inst.getBBox().yMin()
                    if (centre - first) % pitch:
                        count += 1
        return count

    def check_halos(self, found):
        # Row ends move from MACRO_ROWS_HALO_X to the nearest strap pair (flow/tapcell.tcl), down to
        # MACRO_ROWS_MIN_HALO_X from the SRAM
        halo_x = float(self.settings.get("MACRO_ROWS_MIN_HALO_X", self.settings.get("MACRO_ROWS_HALO_X", "0")))
        halo_y = float(self.settings.get("MACRO_ROWS_HALO_Y", "0"))
        halo_x_dbu = round(halo_x * self.dbu)
        halo_y_dbu = round(halo_y * self.dbu)
        top = max(inst.getBBox().yMax() for inst in found.values()) + halo_y_dbu
        short = 0
        for row in self.block.getRows():
            row_box = row.getBBox()
            for tag, inst in found.items():
                box = inst.getBBox()
                if (row_box.xMin() < box.xMax() + halo_x_dbu and box.xMin() - halo_x_dbu < row_box.xMax()
                        and row_box.yMin() < box.yMax() + halo_y_dbu and box.yMin() < row_box.yMax()):
                    self.fail("halos", f"row {row.getName()} enters the keep-out of u_sram_{tag}")
                    break
            if row_box.yMin() < top and self.um(row_box.dx()) < MIN_ROW_WIDTH_UM:
                short += 1
        if short:
            self.fail("halos", f"{short} rows beside the SRAMs are narrower than {MIN_ROW_WIDTH_UM:.0f} um")

    def rail_vias(self):
        """Centres of the M2-M3 cuts of the supply grid, by net, keyed by their y"""
        vias = {}
        for name in ("VDD", "VSS"):
            net = self.block.findNet(name)
            if net is None:
                self.fail("row_ends", f"no {name} net")
                continue
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if not sbox.isVia():
                        continue
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    if via is None or not via.getName().startswith(RAIL_VIA_PREFIX):
                        continue
                    y = (sbox.yMin() + sbox.yMax()) // 2
                    vias.setdefault(y, []).append((sbox.xMin() + sbox.xMax()) // 2)
        return vias

    def check_row_ends(self):
        core = self.block.getCoreArea()
        vias = self.rail_vias()
        if not vias:
            self.fail("row_ends", f"no {RAIL_VIA_PREFIX} cuts in the supply grid")
            return
        ys = sorted(vias)
        tolerance = round(0.03 * self.dbu)
        limit = round(MAX_RAIL_STUB_UM * self.dbu)
        ends = 0
        worst = 0
        bad = []
        for row in self.block.getRows():
            box = row.getBBox()
            for end, inner in ((box.xMin(), box.xMin() > core.xMin()), (box.xMax(), box.xMax() < core.xMax())):
                if not inner:
                    continue
                ends += 1
                for rail_y in (box.yMin(), box.yMax()):
                    near = [x for y in ys if abs(y - rail_y) <= tolerance for x in vias[y]
                            if box.xMin() <= x <= box.xMax()]
                    stub = min((abs(x - end) for x in near), default=None)
                    if stub is None or stub > limit:
                        bad.append((row.getName(), self.um(end), self.um(rail_y),
                                    "none" if stub is None else f"{self.um(stub):.3f} um"))
                    else:
                        worst = max(worst, stub)
        print(f"  {ends} row ends beside SRAMs, farthest rail via {self.um(worst):.3f} um from its end")
        if bad:
            name, x, y, stub = bad[0]
            self.fail("row_ends", f"{len(bad)} rail ends lie over {MAX_RAIL_STUB_UM} um from a via stack, "
                      f"first row {name} at x {x:.3f} um, rail y {y:.3f} um: {stub}")

    def pin_positions(self):
        die = self.block.getDieArea()
        pins = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes:
                pins[bterm.getName()] = ("unplaced", 0)
                continue
            box = boxes[0]
            if box.yMax() == die.yMax():
                pins[bterm.getName()] = ("north", (box.xMin() + box.xMax()) / 2)
            elif box.xMin() == die.xMin():
                pins[bterm.getName()] = ("west", (box.yMin() + box.yMax()) / 2)
            elif box.yMin() == die.yMin():
                pins[bterm.getName()] = ("south", box.xMin())
            else:
                pins[bterm.getName()] = ("east", box.yMin())
        return pins

    def check_pins(self):
        pins = self.pin_positions()
        one_bit_user = "m_axis_tuser[0]" if "m_axis_tuser[0]" in pins else "m_axis_tuser"
        for edge, expected in (("north", north_order(one_bit_user)), ("west", west_order())):
            missing = [name for name in expected if name not in pins]
            if missing:
                self.fail("pins", f"{len(missing)} {edge} pins are missing, first {missing[0]}")
                continue
            stray = [name for name in expected if pins[name][0] != edge]
            if stray:
                self.fail("pins", f"{len(stray)} pins belong on the {edge} edge, first {stray[0]} on {pins[stray[0]][0]}")
                continue
            placed = sorted(expected, key=lambda name: pins[name][1])
            if placed != expected:
                first = next(index for index, name in enumerate(expected) if placed[index] != name)
                self.fail("pins", f"{edge} order breaks at {expected[first]} (found {placed[first]})")
        die = self.block.getDieArea()
        middle = (die.xMin() + die.xMax()) / 2
        for name in north_order(one_bit_user):
            if name not in pins or pins[name][0] != "north":
                continue
            west = name.startswith("s_axis_")
            if (pins[name][1] < middle) != west:
                self.fail("pins", f"{name} is not in the {'west' if west else 'east'} half of the north edge")
                break
        print(f"  {len(pins)} signal pins, north {sum(1 for p in pins.values() if p[0] == 'north')}, "
              f"west {sum(1 for p in pins.values() if p[0] == 'west')}")

    def check_layers(self, limits_top):
        top = self.settings.get("MAX_ROUTING_LAYER", "")
        if top != SIGNAL_TOP_LAYER or (limits_top and top != limits_top):
            self.fail("layers", f"MAX_ROUTING_LAYER is '{top}', the signal layers end at {SIGNAL_TOP_LAYER}")
        if self.settings.get("MIN_ROUTING_LAYER", "") not in ("M1", "M2"):
            self.fail("layers", f"MIN_ROUTING_LAYER is '{self.settings.get('MIN_ROUTING_LAYER')}'")
        tech = self.block.getDataBase().getTech()
        top_level = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
        for bterm in self.block.getBTerms():
            supply = bterm.getSigType() in ("POWER", "GROUND")
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    level = box.getTechLayer().getRoutingLevel()
                    if not supply and level > top_level:
                        self.fail("layers", f"signal pin {bterm.getName()} is on {box.getTechLayer().getName()}")
        supply_layers = set()
        for net in self.block.getNets():
            supply = net.getSigType() in ("POWER", "GROUND")
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if layer is None:
                        continue
                    if supply:
                        supply_layers.add(layer.getName())
                    elif layer.getRoutingLevel() > top_level:
                        self.fail("layers", f"signal net {net.getName()} has a special wire on {layer.getName()}")
        missing = [layer for layer in SUPPLY_LAYERS if layer not in supply_layers]
        if missing:
            self.fail("layers", f"no supply straps on {', '.join(missing)}")

    def chain_step(self, net):
        """The scan net after this one, and whether a flop was passed."""
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH"):
                return iterm.getInst().findITerm("QN").getNet(), 1
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if master.startswith("DLL") and iterm.getMTerm().getName() == "D":
                return iterm.getInst().findITerm("Q").getNet(), 0
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if master.startswith("BUF") and iterm.isInputSignal():
                return iterm.getInst().findITerm("Y").getNet(), 0
        return None, 0

    def check_scan(self):
        lengths = []
        for chain in range(SCAN_CHAINS):
            scan_in = self.block.findBTerm(f"scan_in[{chain}]")
            scan_out = self.block.findBTerm(f"scan_out[{chain}]")
            if scan_in is None or scan_out is None or scan_in.getNet() is None:
                self.fail("scan", f"chain {chain} has no scan ports")
                return
            net, length = scan_in.getNet(), 0
            for _ in range(1000000):
                if net is None or net.getName() == scan_out.getNet().getName():
                    break
                net, flops = self.chain_step(net)
                length += flops
            if net is None:
                self.fail("scan", f"chain {chain} does not reach scan_out[{chain}] ({length} flops traced)")
            lengths.append(length)
        print(f"  scan chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")
        if max(lengths) - min(lengths) > 1 or min(lengths) == 0:
            self.fail("scan", f"chain lengths run from {min(lengths)} to {max(lengths)}")


def limits_top_layer(path):
    try:
        with open(path) as limits:
            match = re.search(r'^top_layer\s*=\s*"([^"]+)"', limits.read(), re.MULTILINE)
            return match.group(1) if match else ""
    except OSError:
        return ""


def run_checks(floorplan_block, placed_block, settings, limits_top):
    print("Floorplan database")
    at_floorplan = Check(floorplan_block, settings, "floorplan")
    at_floorplan.check_utilization()
    print("Placed database")
    placed = Check(placed_block, settings, "placement")
    placed.utilization()
    placed.check_outline()
    placed.check_macros()
    placed.check_pins()
    placed.check_layers(limits_top)
    placed.check_scan()
    placed.check_row_ends()
    return at_floorplan.failures + placed.failures


def selftest(arguments, settings, limits_top):
    _, floorplan_block = load_block(arguments.floorplan)
    _, placed_block = load_block(arguments.placed)
    caught = 0

    print("Selftest: SRAM c1 mirrored")
    inst = Check(placed_block, settings, "placement").srams()["c1"]
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MY" if inst.getOrient() == "R0" else "R0")
    failures = run_checks(floorplan_block, placed_block, settings, limits_top)
    if any(group == "macros" for group, _ in failures):
        print("Selftest: caught the mirrored SRAM")
        caught += 1
    else:
        print("Selftest: MISSED the mirrored SRAM")

    print("Selftest: SRAM g0 moved up by half an M4 pitch")
    _, placed_block = load_block(arguments.placed)
    inst = Check(placed_block, settings, "placement").srams()["g0"]
    inst.setPlacementStatus("PLACED")
    origin = inst.getLocation()
    inst.setLocation(origin[0], origin[1] + 24)
    failures = run_checks(floorplan_block, placed_block, settings, limits_top)
    if any(group == "macros" and "off the M4 tracks" in text for group, text in failures):
        print("Selftest: caught the SRAM off the M4 tracks")
        caught += 1
    else:
        print("Selftest: MISSED the SRAM off the M4 tracks")

    print("Selftest: MAX_ROUTING_LAYER raised to M8")
    _, placed_block = load_block(arguments.placed)
    changed = dict(settings, MAX_ROUTING_LAYER="M8")
    failures = run_checks(floorplan_block, placed_block, changed, limits_top)
    if any(group == "layers" for group, _ in failures):
        print("Selftest: caught the raised routing layer")
        caught += 1
    else:
        print("Selftest: MISSED the raised routing layer")

    print("Selftest: rows west of RB0 ended 6 um from it, short of their strap pair")
    _, placed_block = load_block(arguments.placed)
    rb0 = Check(placed_block, settings, "placement").srams()["rb0"].getBBox()
    cut = 0
    for row in list(placed_block.getRows()):
        box = row.getBBox()
        if box.xMax() < rb0.xMin() and box.yMin() < rb0.yMax() and rb0.yMin() < box.yMax():
            site = row.getSite()
            end = rb0.xMin() - round(float(settings.get("MACRO_ROWS_HALO_X", "6")) * placed_block.getDbUnitsPerMicron())
            count = (end - box.xMin()) // site.getWidth()
            name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
            direction, spacing = row.getDirection(), row.getSpacing()
            odb.dbRow.destroy(row)
            odb.dbRow.create(placed_block, name, site, origin[0], origin[1], orient, direction, count, spacing)
            cut += 1
    failures = run_checks(floorplan_block, placed_block, settings, limits_top)
    if cut and any(group == "row_ends" for group, _ in failures):
        print(f"Selftest: caught the rail stubs ({cut} rows cut back)")
        caught += 1
    else:
        print(f"Selftest: MISSED the rail stubs ({cut} rows cut back)")

    print(f"Selftest: {caught} of 4 faults caught")
    return 0 if caught == 4 else 1


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan of whitchurch_hdr (run with openroad -python)")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/whitchurch_hdr.limits.toml")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    limits_top = limits_top_layer(arguments.limits)
    if arguments.selftest:
        return selftest(arguments, settings, limits_top)

    _, floorplan_block = load_block(arguments.floorplan)
    _, placed_block = load_block(arguments.placed)
    failures = run_checks(floorplan_block, placed_block, settings, limits_top)
    if failures:
        print(f"Floorplan check FAILED: {len(failures)} problems")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
