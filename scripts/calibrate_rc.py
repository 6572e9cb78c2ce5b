# Per-layer wire RC of a routed database, fitted to its extraction.
#
#   openroad -python -no_init scripts/calibrate_rc.py ROUTED.odb SS.spef FF.spef
#
# For every signal and clock net the routed length on each layer and the
# via count are read from the database, and the net's extracted wire
# capacitance (the SPEF total) and the sum of its resistors from each
# corner's SPEF. A least-squares fit over the nets then gives each layer's
# capacitance and resistance per um and each via's share. The fit is made
# on all nets and on the long nets alone (over LONG_UM of wire), since the
# long nets are the ones whose estimates set the timing. The LEF values and
# the ratio of the fit to them are printed beside, in the form that
# flow/settings_back.tcl takes (layer_rc_scale). Any net that the SPEF
# lacks, or a SPEF line that can't be read, stops the script.
import math
import re
import sys

import numpy
import odb

LONG_UM = 200.0
LAYERS = ["met1", "met2", "met3", "met4", "met5"]


def lengths(block):
    """{net name: ([um on each layer], vias)} for routed signal and clock nets."""
    scale = block.getDbUnitsPerMicron()
    found = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        row = [0.0] * len(LAYERS)
        vias = 0
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    vias += 1
                    continue
                name = shape.layer.getName()
                if name not in LAYERS:
                    raise SystemExit(f"net {net.getName()}: wire on {name}, not a signal layer")
                row[LAYERS.index(name)] += max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / scale
        found[net.getName().replace("\\", "")] = (row, vias)
    return found


def read_spef(path):
    """{net name: (capacitance in fF, sum of resistors in ohm)}."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if re.match(r"^\*\d+\s", line):
                if section == "map":
                    index, name = line.split(maxsplit=1)
                    names[index] = name
                    continue
                if section != "res":
                    continue
            keyword = line.split()[0]
            if keyword == "*C_UNIT":
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif keyword == "*R_UNIT":
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]) * cap_unit, 0.0]
                section = "net"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                section = None
                net = None
            elif keyword.startswith("*") and not re.match(r"^\*\d", keyword):
                section = "net" if net else "header"
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"{path}: resistor line not read: {line}")
                nets[net][1] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None:
        raise SystemExit(f"{path}: no *C_UNIT or *R_UNIT")
    return nets


def fit(rows, values):
    matrix = numpy.array(rows)
    solution, *_ = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)
    return solution


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__ if __doc__ else "usage: calibrate_rc.py ROUTED.odb SS.spef FF.spef")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    tech = database.getTech()
    routed = lengths(block)
    print(f"routed nets: {len(routed)}")
    lef = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        width = layer.getWidth() / block.getDbUnitsPerMicron()
        # as flow/calibrated_rc.tcl reads them: ohm/um and fF/um
        lef[name] = (layer.getResistance() / width,
                     (layer.getCapacitance() * width + 2 * layer.getEdgeCapacitance()) * 1e3)
    for corner, path in (("ss", sys.argv[2]), ("ff", sys.argv[3])):
        extracted = read_spef(path)
        missing = [name for name in routed if name not in extracted]
        if missing:
            raise SystemExit(f"{path}: {len(missing)} routed nets not in the SPEF, such as {missing[:3]}")
        for label, least in (("all nets", 0.0), (f"nets over {LONG_UM:.0f} um", LONG_UM)):
            rows, caps, resistances = [], [], []
            for name, (row, vias) in routed.items():
                if sum(row) <= max(least, 1.0):
                    continue
                rows.append(row + [vias])
                caps.append(extracted[name][0])
                resistances.append(extracted[name][1])
            cap_fit = fit(rows, caps)
            res_fit = fit(rows, resistances)
            total = numpy.array(rows).sum(axis=0)
            print(f"\n{corner}, {label} ({len(rows)} nets)")
            print("layer  um of wire   fF/um  LEF fF/um  ratio   ohm/um  LEF ohm/um  ratio")
            for index, name in enumerate(LAYERS):
                if total[index] < 1000.0:
                    print(f"{name:5}  {total[index]:10.0f}   (too little wire to fit)")
                    continue
                print(f"{name:5}  {total[index]:10.0f}  {cap_fit[index]:6.4f}  {lef[name][1]:9.4f}  {cap_fit[index] / lef[name][1]:5.2f}"
                      f"  {res_fit[index]:7.3f}  {lef[name][0]:10.3f}  {res_fit[index] / lef[name][0]:5.2f}")
            print(f"via    {total[-1]:10.0f}  {cap_fit[-1]:6.4f} fF and {res_fit[-1]:.2f} ohm each")
            estimate = numpy.array(rows) @ cap_fit
            error = numpy.abs(estimate - numpy.array(caps)) / numpy.maximum(numpy.array(caps), 1e-3)
            print(f"capacitance fit: median error {numpy.median(error) * 100:.1f}%, 90th percentile {numpy.percentile(error, 90) * 100:.1f}%")


main()
