# ============================================================================
# clock_trunk_report.py   Routed clock trunk length per layer
# ============================================================================

# The odb module exists only inside OpenROAD's own Python (openroad -python).

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV|CLKBUF)")
GATE_MASTER = re.compile(r"^ICG")


class Miss(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def trunk_layers_of(grade, level):
    text = Path(grade).read_text()
    block = re.search(r"set\s+::clock_trunk_layers\s+\[dict\s+create\s+(.*?)\]", text, re.S)
    if block is None:
        raise Miss(f"{grade}: no ::clock_trunk_layers dict")
    pairs = re.findall(r"(\w+)\s+\{([^}]*)\}", block.group(1).replace("\\\n", " "))
    layers = {name: value.split() for name, value in pairs}
    if level not in layers or not layers[level]:
        raise Miss(f"{grade}: no trunk layers for {level}")
    return layers[level]


def load_block(arguments):
    database = odb.dbDatabase.create()
    if arguments.odb:
        database = odb.read_db(database, arguments.odb)
        if database is None:
            raise Miss(f"cannot read {arguments.odb}")
    else:
        if not arguments.lef:
            raise Miss("a DEF needs its LEF files")
        for lef in arguments.lef:
            if not Path(lef).is_file():
                raise Miss(f"{lef} is missing")
            odb.read_lef(database, lef)
        if not Path(arguments.def_file).is_file():
            raise Miss(f"{arguments.def_file} is missing")
        odb.read_def(database.getTech(), arguments.def_file)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Miss("no design in the database")
    return chip.getBlock()


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
def sink_kind(iterm, partitions):
    master = iterm.getInst().getMaster().getName()
    if BUFFER_MASTER.match(master):
        return "buffer"
    if GATE_MASTER.match(master):
        return "gate"
    if master in partitions:
        return "partition"
    return "leaf"


def driven_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def trunk_nets(block, clock_ports, partitions):
    """Nets from each clock port through buffers, inverters and clock gates
    whose sinks are buffers, inverters, gates or partition clock pins alone.
    A gate with more sinks than one cluster drives buffers of its own."""
    roots = []
    for port in clock_ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise Miss(f"no clock port {port}")
        roots.append(bterm.getNet())

    trunk = []
    leaf_count = 0
    seen = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        kinds = [sink_kind(iterm, partitions) for iterm in sinks]
        if sinks and all(kind != "leaf" for kind in kinds):
            trunk.append(net)
        else:
            leaf_count += 1
        # A net with both kinds still feeds a deeper level, which is followed.
        for iterm, kind in zip(sinks, kinds):
            if kind in ("buffer", "gate"):
                output = driven_net(iterm.getInst())
                if output is not None:
                    pending.append(output)
    return trunk, leaf_count


# ----------------------------------------------------------------------------
# Wire
# ----------------------------------------------------------------------------
def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for bterm in net.getBTerms()]
    return boxes


def box_gap(first, second):
    """Manhattan distance between two boxes, 0 where they overlap."""
    dx = max(0, first.xMin() - second.xMax(), second.xMin() - first.xMax())
    dy = max(0, first.yMin() - second.yMax(), second.yMin() - first.yMax())
    return dx + dy


def pins_abut(net, reach):
    """True when every pin of the net lies within reach of every other, so
    that the net needs no wire beyond pin access (a gate and the buffer
    placed against it)."""
    boxes = pin_boxes(net)
    return all(box_gap(first, second) <= reach for first in boxes for second in boxes)


def near(point, boxes, reach):
    x, y = point
    for box in boxes:
        if (box.xMin() - reach <= x <= box.xMax() + reach
                and box.yMin() - reach <= y <= box.yMax() + reach):
            return True
    return False


def segments(wire):
    """Yields (layer, start, end) for every straight piece of a routed wire."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = (path.point.getX(), path.point.getY())
        while paths.getNextShape(shape):
            point = (shape.point.getX(), shape.point.getY())
            if not shape.shape.isVia() and shape.layer is not None:
                yield shape.layer.getName(), previous, point
            previous = point


def measure(net, trunk_layers, below, access_dbu):
    lengths = defaultdict(int)
    access = 0
    wire = net.getWire()
    if wire is None:
        return None, 0
    boxes = pin_boxes(net)
    for layer, start, end in segments(wire):
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        # A short piece below the trunk layers that ends at one of the net's
        # pins is pin access, which the router must place on the low layers.
        if (layer in below and length <= access_dbu
                and (near(start, boxes, access_dbu) or near(end, boxes, access_dbu))):
            access += length
            continue
        lengths[layer] += length
    return lengths, access


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--grade", default="grade/long_life.tcl")
    parser.add_argument("--clock-port", action="append", default=[])
    parser.add_argument("--partition", action="append", default=["port_group"],
                        help="master whose clock pin ends the trunk")
    parser.add_argument("--access-um", type=float, default=1.0,
                        help="longest pin-access piece below the trunk layers")
    arguments = parser.parse_args()
    if bool(arguments.odb) == bool(arguments.def_file):
        raise Miss("give exactly one of --odb and --def")

    trunk_layers = trunk_layers_of(arguments.grade, arguments.level)
    block = load_block(arguments)
    tech = block.getDataBase().getTech()
    routing = [layer.getName() for layer in tech.getLayers()
               if layer.getType() == "ROUTING"]
    for name in trunk_layers:
        if name not in routing:
            raise Miss(f"trunk layer {name} is not a routing layer")
    below = set(routing[:routing.index(min(trunk_layers, key=routing.index))])
    clock_ports = arguments.clock_port or [name for name in ("clk", "axil_clk")
                                           if block.findBTerm(name) is not None]
    if not clock_ports:
        raise Miss("no clock port found")

    access_dbu = int(round(arguments.access_um * block.getDbUnitsPerMicron()))
    nets = []
    abutting = 0
    leaf_count = 0
    for port in clock_ports:
        port_nets, port_leaves = trunk_nets(block, [port], set(arguments.partition))
        if not port_nets:
            raise Miss(f"clock port {port} reaches no buffer level, so it has no trunk")
        nets += [net for net in port_nets if net not in nets]
        leaf_count += port_leaves

    totals = defaultdict(int)
    access_total = 0
    misses = []
    for net in nets:
        lengths, access = measure(net, trunk_layers, below, access_dbu)
        if lengths is None:
            misses.append((net.getName(), "not routed", 0))
            continue
        access_total += access
        off_trunk = 0
        for layer, length in lengths.items():
            totals[layer] += length
            if layer not in trunk_layers:
                off_trunk += length
        if off_trunk:
            misses.append((net.getName(), "off the trunk layers", off_trunk))
        if not lengths:
            if pins_abut(net, access_dbu):
                abutting += 1
            else:
                misses.append((net.getName(), "no wire beyond pin access", 0))

    unit = block.getDbUnitsPerMicron()
    on_trunk = sum(totals[layer] for layer in trunk_layers)
    judged = sum(totals.values())
    share = 100.0 * on_trunk / judged if judged else 0.0
    print(f"clock_trunk_report: {arguments.level}, clock ports {' '.join(clock_ports)}, "
          f"trunk layers {' '.join(trunk_layers)}")
    print(f"{'trunk nets':<24}{len(nets):>12}")
    print(f"{'leaf nets (not judged)':<24}{leaf_count:>12}")
    print(f"{'pins within access':<24}{abutting:>12}")
    print(f"{'layer':<24}{'length um':>12}")
    for layer in routing:
        if totals.get(layer):
            mark = "trunk" if layer in trunk_layers else "off"
            print(f"{layer:<24}{totals[layer] / unit:>12.2f}  {mark}")
    print(f"{'pin access, left out':<24}{access_total / unit:>12.2f}")
    print(f"{'share on trunk layers':<24}{share:>11.1f}%")
    for name, reason, length in misses[:40]:
        print(f"MISS {name}: {reason} {length / unit:.2f} um")
    if len(misses) > 40:
        print(f"... {len(misses) - 40} more")
    print(f"clock_trunk_report: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main()
    except Miss as miss:
        print(f"clock_trunk_report: MISS {miss}")
        status = 1
    except Exception as error:
        print(f"clock_trunk_report: MISS crashed: {error!r}")
        status = 1
    sys.stdout.flush()
    sys.exit(status)
