"""The register or port that launches each named scan input, traced back through buffers and
inverters in a netlist, e.g. scan_source.py 6_final.v 'u_x.q[3]$_DFF_P_/SI'."""
import sys

import netlist as nl


def main():
    if len(sys.argv) < 3:
        nl.fail("usage: scan_source.py NETLIST INSTANCE/PIN...")
    try:
        design = nl.read_verilog(sys.argv[1])
    except nl.NetlistError as error:
        nl.fail(str(error))
    status = 0
    for point in sys.argv[2:]:
        name, pin = point.rsplit("/", 1)
        inst = design.instances.get(name)
        if inst is None or pin not in inst.pins:
            print(f"FAIL: no pin {point}")
            status = 1
            continue
        net = inst.pins[pin]
        path = []
        while True:
            driver, net = design.source(net)
            if driver is None:
                source = f"port {net}"
                break
            cell, out = driver
            if nl.kind(cell.cell) in ("buffer", "inverter"):
                path.append(cell.name)
                net = next(value for key, value in cell.pins.items() if key != out)
                continue
            source = f"{cell.name}/{out}"
            break
        print(f"{point} <- {source} through {len(path)} buffers")
    sys.exit(status)


if __name__ == "__main__":
    main()
