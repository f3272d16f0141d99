import argparse
import sys

import def_nets
import prune


def main():
    parser = argparse.ArgumentParser(description="the routed nets' wiring in the patched layout")
    parser.add_argument("--patched", required=True, help="DEF of the patched layout as the router took it")
    parser.add_argument("--routed", required=True, help="DEF of the router's scratch session")
    parser.add_argument("--route-nets", required=True, help="the nets that the router routed, one name a line")
    parser.add_argument("--swapped", required=True, help="gates whose two inputs traded nets, with those pins")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        changed = [line.strip() for line in open(arguments.route_nets) if line.strip()]
        traded = set()
        for line in open(arguments.swapped):
            if line.strip():
                gate, *pins = line.split()
                traded |= {(gate, pin) for pin in pins}
        patched = def_nets.read(arguments.patched)
        routed = def_nets.read(arguments.routed)

        # the scratch session may route, never place, add or make vias
        for name in ("COMPONENTS", "VIAS"):
            first, last = def_nets.section(patched, name)
            other_first, other_last = def_nets.section(routed, name)
            if patched[first:last + 1] != routed[other_first:other_last + 1]:
                raise def_nets.DefError(f"the router's {name} differ from the patched layout's")

        patched_nets, order = def_nets.entries(patched, "NETS")
        moved = 0
        added = 0
        routed_nets, _ = def_nets.entries(routed, "NETS")
        for name in changed:
            if name not in patched_nets or name not in routed_nets:
                raise def_nets.DefError(f"changed net {name} is missing from a layout")
            before = set(def_nets.connections(patched_nets[name])) - traded
            after = set(def_nets.connections(routed_nets[name])) - traded
            if before != after:
                raise def_nets.DefError(f"the router's session changed the pins of {name}")
            if not any("+ ROUTED" in line for line in routed_nets[name]):
                raise def_nets.DefError(f"net {name} has no wiring in the router's layout")
            before = set(prune.statements(patched_nets[name])[2])
            after = set(prune.statements(routed_nets[name])[2])
            moved += len(before - after)
            added += len(after - before)
            patched_nets[name] = routed_nets[name]
    except (def_nets.DefError, OSError) as error:
        print(f"splice: FAIL, {error}")
        return 1

    start, end = def_nets.section(patched, "NETS")
    body = [line for name in order for line in patched_nets[name]]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(patched[:start + 1] + body + patched[end:]))
    print(f"splice: {len(changed)} nets with the router's wiring in {arguments.output}: {added} wires and vias "
          f"added, {moved} of those left to them taken away")
    return 0


if __name__ == "__main__":
    sys.exit(main())
