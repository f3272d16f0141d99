import argparse
import csv
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
SINK = "top_drop_sink_"


class CheckError(Exception):
    pass


def lef_widths(path):
    widths = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer = words[1]
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif layer and layer not in widths:
                match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
                if match:
                    widths[layer] = float(match.group(1))
    return widths


def extraction_rules(path):
    """resistance per micron and its width, for each metal of the rules, numbered from M1"""
    metals = {}
    with open(path) as rules:
        text = rules.read()
    for match in re.finditer(r"^Metal (\d+) RESOVER\s*\nWIDTH Table \d+ entries:\s*([\d.]+)", text, re.M):
        number, width = match.group(1), float(match.group(2))
        table = re.search(rf"^Metal {number} RESOVER 0\s*\nDIST count (\d+) width [\d.]+\s*\n(.*?)^END DIST", text,
                          re.M | re.S)
        if not table:
            continue
        values = [float(row.split()[3]) for row in table.group(2).strip().splitlines() if len(row.split()) == 4]
        if values:
            metals[f"M{number}"] = (max(values), width)
    return metals


def layer_ohms(set_rc, rules, tech_lef):
    """ohm per square of each metal and ohm per cut of each via, with the source of each value"""
    widths = lef_widths(tech_lef)
    with open(set_rc) as rc:
        text = rc.read()
    metals = {name: float(value) for name, value in
              re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", text)}
    vias = {name: float(value) for name, value in
            re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", text)}
    ohms = {}
    for name, per_micron in metals.items():
        if name not in widths:
            raise CheckError(f"{name} of {set_rc} has no width in {tech_lef}")
        ohms[name] = (1000.0 * per_micron * widths[name],
                      f"{os.path.basename(set_rc)}, {1000.0 * per_micron:.4g} ohm/um at {widths[name]:g} um")
    for name, (per_micron, width) in extraction_rules(rules).items():
        if name in widths and name not in ohms:
            ohms[name] = (1000.0 * per_micron * width,
                          f"{os.path.basename(rules)}, {1000.0 * per_micron:.4g} ohm/um at {width:g} um")
    for name, kilo_ohms in vias.items():
        ohms[name] = (1000.0 * kilo_ohms, f"{os.path.basename(set_rc)}, per cut")
    return ohms


def power_figure(path, slices):
    """a slice's power in mW from a sign-off report, an instance table or a drop analysis's power list"""
    if path.endswith(".json"):
        with open(path) as report:
            figure = json.load(report).get("figures", {}).get("power_mw")
        if figure is None:
            raise CheckError(f"{path} gives no power_mw")
        return float(figure)
    if path.endswith(".tsv"):
        total = 0.0
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                total += float(row["total_w"])
        return 1000.0 * total
    with open(path) as script:
        pairs = re.findall(r'"([^" ]+)" "([-+0-9.eE]+)"', script.read())
    figures = [float(watts) for name, watts in pairs if fnmatch.fnmatch(name, slices)]
    if not figures:
        raise CheckError(f"{path} lists no power of {slices}")
    return 1000.0 * max(figures)


def cell_power(path, slices, out):
    count = 0
    with open(path) as table, open(out, "w") as listing:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"])
            if fnmatch.fnmatch(row["instance"], slices) or watts <= 0.0:
                continue
            listing.write(f"{{{row['instance']}}} {watts!r}\n")
            count += 1
    if not count:
        raise CheckError(f"{path} gives no cell any power")
    return count


def report_figure(path, name):
    with open(path) as report:
        figure = json.load(report).get("figures", {}).get(name)
    if figure is None:
        raise CheckError(f"{path} gives no {name}")
    return float(figure)


def signoff_drop(path, rail):
    with open(path) as report:
        items = json.load(report).get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        if item.get("name") == f"drop/{rail}":
            match = re.match(r"\s*([\d.]+) %", item.get("text", ""))
            if match:
                return float(match.group(1))
    raise CheckError(f"{path} gives no drop/{rail}")


def analyse(job):
    os.makedirs(job["work"], exist_ok=True)
    for name in ("voltage.csv", "connections.txt"):
        if os.path.exists(os.path.join(job["work"], name)):
            os.remove(os.path.join(job["work"], name))
    log = os.path.join(job["work"], "analysis.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run(job["command"], env=job["env"], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=job["seconds"]).returncode
        except subprocess.TimeoutExpired:
            return f"stopped after {job['seconds']} s"
        except OSError as error:
            return f"the analysis did not start: {error}"
    with open(log) as out:
        text = out.read()
    if status != 0 or "analysis finished" not in text:
        last = [line for line in text.splitlines() if line.strip()][-3:]
        return f"the analysis failed ({status}): " + " | ".join(last)
    return None


def voltages(work, rail, supply):
    rows = []
    with open(os.path.join(work, "voltage.csv")) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            rows.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
    if not rows:
        raise CheckError(f"{work}/voltage.csv holds no node")
    return rows


def connections(work):
    counts = {}
    with open(os.path.join(work, "connections.txt")) as listing:
        for line in listing:
            name, count = line.split()
            counts[name] = int(count)
    return counts


def inputs(arguments):
    paths = [arguments.layout, arguments.tech_lef, arguments.set_rc, arguments.rules, arguments.signoff_drop]
    paths += arguments.lef
    for entry in arguments.slice_power + arguments.cell_power + arguments.slice_drop:
        paths += entry[1:]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing " + ", ".join(missing))

    ohms = layer_ohms(arguments.set_rc, arguments.rules, arguments.tech_lef)
    with open(os.path.join(arguments.work, "layer_ohms.txt"), "w") as out:
        for layer, (value, source) in sorted(ohms.items()):
            out.write(f"{layer} {value:.6g}\n")
            print(f"resistance {layer}: {value:.4g} {'ohm' if layer.startswith('V') else 'ohm/sq'} ({source})")

    slice_power = {entry[0]: entry[1:] for entry in arguments.slice_power}
    cell_files = dict(arguments.cell_power)
    slice_drop_files = dict(arguments.slice_drop)
    slice_mw, slice_own = {}, {}
    for workload in arguments.workloads:
        if not (slice_power.get(workload) and workload in cell_files and workload in slice_drop_files):
            raise CheckError(f"the workload {workload} lacks a power or drop input")
        figures = [(power_figure(path, arguments.slices), path) for path in slice_power[workload]]
        slice_mw[workload] = max(figure for figure, _ in figures)
        print(f"slice power {workload}: {slice_mw[workload]:.3f} mW, the largest of "
              + ", ".join(f"{figure:.3f} mW ({path})" for figure, path in figures))
        count = cell_power(cell_files[workload], arguments.slices,
                           os.path.join(arguments.work, f"cells.{workload}.power"))
        print(f"cell power {workload}: {count} cells ({cell_files[workload]})")
        slice_own[workload] = report_figure(slice_drop_files[workload], "ir_drop_pct")
    reference = {rail: signoff_drop(arguments.signoff_drop, rail) for rail in arguments.rails}
    return slice_mw, slice_own, reference


def jobs(arguments, slice_mw):
    """each workload with the slices' power spread, and the first workload with each slice at one node"""
    listed = []
    for rail in arguments.rails:
        cases = [(workload, "spread", workload) for workload in arguments.workloads]
        cases.append(("single node", "single", arguments.workloads[0]))
        for label, case, workload in cases:
            work = os.path.join(arguments.work, f"{rail}.{label.replace(' ', '_')}")
            env = dict(os.environ, TECH_LEF=arguments.tech_lef, LEF_FILES=" ".join(arguments.lef),
                       DEF=arguments.layout, NET=rail, SUPPLY=str(arguments.supply),
                       LAYER_OHMS=os.path.join(arguments.work, "layer_ohms.txt"),
                       CELL_POWER=os.path.join(arguments.work, f"cells.{workload}.power"),
                       SLICE_MASTER=arguments.slice_master, SLICE_WATTS=repr(slice_mw[workload] / 1000.0),
                       CASE=case, WORK=work)
            listed.append({"rail": rail, "label": label, "case": case, "workload": workload, "work": work,
                           "env": env, "seconds": arguments.seconds,
                           "command": shlex.split(arguments.analysis) + [os.path.join(HERE, "top_drop.tcl")]})
    return listed


def judge(job, arguments, slice_own, reference):
    rail, workload, supply = job["rail"], job["workload"], arguments.supply
    counts = connections(job["work"])
    rows = voltages(job["work"], rail, supply)
    cells = [row for row in rows if not row[1].startswith(SINK) and row[1] not in counts]
    if not cells:
        raise CheckError("no top cell in the voltages")
    worst_cell = max(cells)
    at_cell = 100.0 * worst_cell[0] / supply

    if job["case"] == "single":
        nodes = [row for row in rows if row[1] in counts]
        if len(nodes) != len(counts):
            raise CheckError(f"{len(nodes)} slice nodes in the voltages, for {len(counts)} slices")
        worst = max(nodes)
        percent = 100.0 * worst[0] / supply
        apart = 100.0 * abs(percent - reference[rail]) / reference[rail]
        verdict = "PASS" if apart <= arguments.agreement else "FAIL"
        return verdict, f"{verdict}, {percent:.2f} % ({1000 * worst[0]:.1f} mV at {worst[1]}) with {workload} " \
            f"power at one node of each slice, against the sign-off's {reference[rail]:.2f} %, {apart:.1f} % apart " \
            f"(at most {arguments.agreement:g} %); top cells {at_cell:.2f} %"

    sinks = [row for row in rows if row[1].startswith(SINK)]
    if len(sinks) != sum(counts.values()):
        raise CheckError(f"{len(sinks)} connections in the voltages, for {sum(counts.values())} vias")
    if workload == arguments.workloads[0]:
        spread = sorted(set(counts.values()))
        listing = f"{spread[0]} on each of {len(counts)} slices" if len(spread) == 1 else \
            ", ".join(f"{slice} {count}" for slice, count in counts.items())
        print(f"connections {rail}: {listing}")
    worst = max(sinks)
    owner = worst[1][len(SINK):].rsplit("_", 1)[0]
    at_slice = 100.0 * worst[0] / supply
    top = max(at_slice, at_cell)
    total = at_slice + slice_own[workload]
    verdict = "PASS" if top <= arguments.limit and total <= arguments.total_limit else "FAIL"
    return verdict, f"{verdict}, top {top:.2f} % (limit {arguments.limit:g}): slice connections {at_slice:.2f} % " \
        f"({1000 * worst[0]:.1f} mV at {owner} {worst[2]:.3f}, {worst[3]:.3f}), top cells {at_cell:.2f} % " \
        f"({1000 * worst_cell[0]:.1f} mV at {worst_cell[1]}); with the slice's own {slice_own[workload]:.2f} %: " \
        f"{total:.2f} % (limit {arguments.total_limit:g})"


def main():
    parser = argparse.ArgumentParser(description="the top's drop to the slices' supply connections")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--set-rc", required=True, help="the platform's layer resistances")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--slice-master", default="pfp_slice")
    parser.add_argument("--slices", default="u_slice_*", help="instance names of the slices")
    parser.add_argument("--workloads", nargs="+", required=True)
    parser.add_argument("--slice-power", nargs="+", action="append", required=True, metavar=("WORKLOAD", "FILE"),
                        help="the slice's power under a workload, the largest of the files")
    parser.add_argument("--cell-power", nargs=2, action="append", required=True, metavar=("WORKLOAD", "FILE"))
    parser.add_argument("--slice-drop", nargs=2, action="append", required=True, metavar=("WORKLOAD", "FILE"))
    parser.add_argument("--signoff-drop", required=True, help="the top's sign-off report of the first workload")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.0, help="the top's share in percent of the supply")
    parser.add_argument("--total-limit", type=float, default=3.0, help="the top's and the slice's share together")
    parser.add_argument("--agreement", type=float, default=5.0,
                        help="largest difference in percent from the sign-off's figure, with one node per slice")
    parser.add_argument("--analysis", default="openroad -no_splash -no_init -exit -threads 1",
                        help="the command line of one analysis, on one thread")
    parser.add_argument("--threads", type=int, default=4, help="analyses at once")
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", default="top_drop")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        slice_mw, slice_own, reference = inputs(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"{arguments.name}: FAIL, {error}")
        return 1

    listed = jobs(arguments, slice_mw)
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        errors = list(pool.map(analyse, listed))

    status = 0
    for job, error in zip(listed, errors):
        try:
            if error:
                raise CheckError(error)
            verdict, text = judge(job, arguments, slice_own, reference)
        except (CheckError, OSError, ValueError, KeyError) as failure:
            verdict, text = "FAIL", f"FAIL, {failure}"
        print(f"{arguments.name} {job['rail']} {job['label']}: {text}")
        if verdict != "PASS":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
