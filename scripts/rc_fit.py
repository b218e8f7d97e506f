#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
METALS = ["M%d" % i for i in range(1, 10)]
CUTS = ["V%d" % i for i in range(1, 9)]
CLOCK_DRIVERS = ("clkbuf*", "delaybuf*", "clk*")
GROUPS = ("signal", "clock")
MIN_SHARE = 0.02  # of a level's routed length, below which a layer borrows its value


# ROUTED LENGTHS (runs under openroad -python)

def via_cuts(shape, cache):
    import odb
    tech_via = shape.getType() == odb.dbShape.TECH_VIA
    via = shape.getTechVia() if tech_via else shape.getVia()
    key = (tech_via, via.getName())
    if key not in cache:
        cut, count = None, 0
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "CUT":
                cut, count = layer.getName(), count + 1
        cache[key] = (cut, count)
    return cache[key]


def net_row(net, scale, cache):
    import odb
    lengths = dict.fromkeys(METALS, 0.0)
    cuts = dict.fromkeys(CUTS, 0)
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(shape):
            point = shape.point
            if shape.shape.isVia():
                cut, count = via_cuts(shape.shape, cache)
                if cut in cuts:
                    cuts[cut] += count
            else:
                step = abs(point.getX() - previous.getX()) + abs(point.getY() - previous.getY())
                name = shape.layer.getName()
                lengths[name] = lengths.get(name, 0.0) + step / scale
            previous = point

    driver = ""
    sinks = 0
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst().getName()
        elif iterm.isInputSignal():
            sinks += 1
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            driver = bterm.getName()
        else:
            sinks += 1
    base = driver.rsplit("/", 1)[-1]
    clock = net.getSigType() == "CLOCK" or any(fnmatch.fnmatchcase(base, p) for p in CLOCK_DRIVERS)

    row = {"net": net.getName(), "clock": int(clock), "driver": driver, "sinks": sinks}
    row.update({m: round(lengths[m], 4) for m in METALS})
    row.update({v: cuts[v] for v in CUTS})
    return row


def write_lengths(odb_path, csv_path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())
    cache, rows = {}, []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        rows.append(net_row(net, scale, cache))
    with open(csv_path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print("%s: %d routed nets" % (block.getName(), len(rows)))


# SPEF TOTALS

def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_totals(path):
    """Total capacitance (fF) and resistor sum (ohm) of every D_NET."""
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names, caps, resistances = {}, {}, {}
    c_unit = r_unit = 1.0
    net, in_res, in_map = None, False, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*"):
                in_res = False
                words = line.split()
                if words[0] == "*C_UNIT":
                    c_unit = float(words[1]) * scale[words[2]]
                elif words[0] == "*R_UNIT":
                    r_unit = float(words[1]) * scale[words[2]]
                elif words[0] == "*NAME_MAP":
                    in_map = True
                elif words[0] == "*D_NET":
                    in_map = False
                    net = plain(names.get(words[1], words[1]))
                    caps[net] = float(words[2]) * c_unit
                    resistances[net] = 0.0
                elif words[0] == "*RES":
                    in_res = net is not None
                elif words[0] == "*END":
                    net = None
                elif in_map and words[0][1:].isdigit():
                    names[words[0]] = words[1]
            elif in_res:
                words = line.split()
                if len(words) >= 4:
                    resistances[net] += float(words[3]) * r_unit
    if not caps:
        sys.exit("no D_NET in %s" % path)
    return caps, resistances


# PLATFORM AND RULES

def platform_rc():
    layers, vias, wires = {}, {}, {}
    with open(os.path.join(PLATFORM, "setRC.tcl")) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc" and "-layer" in options:
                layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif words[0] == "set_layer_rc" and "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
            elif words[0] == "set_wire_rc":
                group = "clock" if "-clock" in words else "signal"
                options = dict(zip(words[2::2], words[3::2]))
                wires[group] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, vias, wires


def rules_resistance():
    """Per-micron resistance (kohm) at minimum width from the extraction rules."""
    values = {}
    with open(os.path.join(PLATFORM, "rcx_patterns.rules")) as stream:
        lines = stream.read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if match and lines[index + 1].startswith("DIST"):
            values["M" + match.group(1)] = float(lines[index + 2].split()[3])
    return values


# FITTING

def least_squares(columns, target, names):
    used = [i for i, name in enumerate(names) if columns[:, i].sum() > 0]
    solution, *_ = np.linalg.lstsq(columns[:, used], target, rcond=None)
    return {names[i]: float(value) for i, value in zip(used, solution)}


def ratios(numerator, denominator):
    keep = denominator > 0
    ratio = numerator[keep] / denominator[keep]
    p10, p50, p90 = np.percentile(ratio, [10, 50, 90])
    return {"n": int(keep.sum()), "p10": p10, "median": p50, "p90": p90,
            "sum": numerator[keep].sum() / denominator[keep].sum()}


def quality_line(label, stats):
    return "%-44s %6d  %6.3f %6.3f %6.3f %6.3f" % (
        label, stats["n"], stats["p10"], stats["median"], stats["p90"], stats["sum"])


def load_level(csv_path, spef_path):
    with open(csv_path) as stream:
        rows = list(csv.DictReader(stream))
    caps, resistances = spef_totals(spef_path)
    missing = [row["net"] for row in rows if plain(row["net"]) not in caps]
    if missing:
        sys.exit("%d routed nets are not in %s, first %s" % (len(missing), spef_path, missing[0]))
    return {
        "names": [plain(row["net"]) for row in rows],
        "lengths": np.array([[float(row[m]) for m in METALS] for row in rows]),
        "cuts": np.array([[float(row[v]) for v in CUTS] for row in rows]),
        "clock": np.array([row["clock"] == "1" for row in rows]),
        "cap": np.array([caps[plain(row["net"])] for row in rows]),
        "res": np.array([resistances[plain(row["net"])] for row in rows]),
    }


# ESTIMATE SESSIONS

SESSION = """\
set platform {platform}
foreach vt {{RVT LVT SLVT}} {{
  foreach {{family date}} {{AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}} {{
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${{family}}_${{vt}}_SS_nldm_$date.lib.gz
  }}
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${{vt}}_SS_nldm_220123.lib
}}
foreach sram {{fakeram_256x128 fakeram_256x64}} {{ read_liberty $platform/lib/NLDM/$sram.lib }}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
{steps}
"""


TIMING = """\
puts "TIMING {label} [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]"\
"""


def run_sessions(jobs, work):
    """Run OpenROAD sessions side by side, three threads in all."""
    threads = [2, 1] if len(jobs) == 2 else [3]
    running = []
    for (name, script), count in zip(jobs, threads):
        tcl = os.path.join(work, name + ".tcl")
        with open(tcl, "w") as stream:
            stream.write(script)
        log = open(os.path.join(work, name + ".log"), "w")
        command = ["openroad", "-no_splash", "-no_init", "-threads", str(count), "-exit", tcl]
        running.append((name, subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT), log))
    for name, process, log in running:
        process.wait()
        log.close()
        with open(log.name) as stream:
            text = stream.read()
        if process.returncode or "SESSION DONE" not in text:
            sys.exit("OpenROAD session %s failed, see %s" % (name, log.name))


def session_script(level, steps):
    return SESSION.format(platform=PLATFORM, libs=" ".join(level["libs"]), odb=level["odb"],
                          sdc=level["sdc"], steps=steps + "\nputs {SESSION DONE}")


# OUTPUT

def tcl_layers(resistance, capacitance, indent):
    lines = []
    for metal in METALS:
        lines.append("%sset_layer_rc -layer %s -resistance %.5E -capacitance %.5E"
                     % (indent, metal, resistance[metal] / 1e3, capacitance[metal]))
    return lines


def tcl_wires(wires, indent):
    return ["%sset_wire_rc -%s -resistance %.5E -capacitance %.5E"
            % (indent, group, wires[group][0] / 1e3, wires[group][1]) for group in GROUPS]


def write_rc_file(path, command, vias, resistance, capacitance, wires, levels):
    lines = [
        "# Generated by scripts/rc_fit.py from the routed layouts and their sign-off extraction, do not edit",
        "# %s" % command,
        "",
        "# VIAS",
    ]
    lines += ["set_layer_rc -via %s -resistance %.5E" % (cut, vias[cut] / 1e3) for cut in CUTS]
    lines += [
        "",
        "# Layer capacitance includes coupling to other nets as grounded, and differs between the",
        "# levels, so the values follow the loaded block. Layers that a level routes little or not at",
        "# all take the pooled fit or the nearest routed layer, with the extraction rules' resistance.",
        "# Wire values are per micron of Steiner length and carry the router's detours and jog vias.",
        "set rc_block [[ord::get_db_block] getName]",
        "switch -- $rc_block {",
    ]
    for name in levels:
        lines.append("  %s {" % name)
        lines += tcl_layers(resistance, capacitance[name], "    ")
        lines += tcl_wires(wires[name], "    ")
        lines.append("  }")
    lines += [
        '  default { error "layer_rc.tcl: no fitted RC for block $rc_block" }',
        "}",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Fit the estimate RC to the sign-off extraction of the routed levels.")
    parser.add_argument("--top-odb", default=os.path.join(REPO, "build/mtr_top/6_final.odb"))
    parser.add_argument("--top-spef", default=os.path.join(REPO, "build/signoff/mtr_top/parasitics/SS.spef"))
    parser.add_argument("--peer-odb", default=os.path.join(REPO, "build/mtr_peer/6_final.odb"))
    parser.add_argument("--peer-spef", default=os.path.join(REPO, "build/signoff/mtr_peer/parasitics/SS.spef"))
    parser.add_argument("--peer-lib", default=os.path.join(REPO, "build/mtr_peer/mtr_peer_SS.lib"))
    parser.add_argument("--work", default=os.path.join(REPO, "build/rc_fit"))
    parser.add_argument("--out", default=os.path.join(REPO, "flow/pnr/layer_rc.tcl"))
    parser.add_argument("--validate", action="store_true",
                        help="estimate each level with the written file and compare with sign-off")
    args = parser.parse_args()

    levels = {
        "mtr_top": {"odb": args.top_odb, "spef": args.top_spef, "libs": [args.peer_lib],
                    "sdc": os.path.join(REPO, "constraints/mtr_top_func.sdc")},
        "mtr_peer": {"odb": args.peer_odb, "spef": args.peer_spef, "libs": [],
                     "sdc": os.path.join(REPO, "constraints/mtr_peer_func.sdc")},
    }
    for name, level in levels.items():
        for key in ("odb", "spef", "sdc"):
            if not os.path.isfile(level[key]):
                sys.exit("%s %s not found: %s" % (name, key, level[key]))
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    # ROUTED LENGTHS
    running = []
    for name, level in levels.items():
        level["csv"] = os.path.join(args.work, name + "_lengths.csv")
        log = open(os.path.join(args.work, name + "_lengths.log"), "w")
        command = ["openroad", "-python", "-no_splash", "-no_init", "-threads", "1", "-exit",
                   os.path.abspath(__file__), "lengths", level["odb"], level["csv"]]
        running.append((name, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log))
    for name, process, log in running:
        process.wait()
        log.close()
        if process.returncode or not os.path.isfile(levels[name]["csv"]):
            sys.exit("routed lengths of %s failed, see %s" % (name, log.name))
        if os.path.getmtime(levels[name]["csv"]) < start:
            sys.exit("routed lengths of %s were not written" % name)
    data = {name: load_level(level["csv"], level["spef"]) for name, level in levels.items()}
    print("routed lengths and sign-off totals read in %.0f s" % (time.time() - start))

    # ROUTED WIRE AND VIA RESISTANCE
    # Resistance is geometry only, so every net of both levels goes into one fit.
    platform_layers, platform_vias, platform_wires = platform_rc()
    rules = rules_resistance()
    columns = np.vstack([np.hstack([d["lengths"], d["cuts"]]) for d in data.values()])
    target = np.concatenate([d["res"] for d in data.values()])
    resistance_fit = least_squares(columns, target, METALS + CUTS)
    resistance = {m: resistance_fit.get(m, rules[m] * 1e3) for m in METALS}
    vias = {v: resistance_fit.get(v, platform_vias[v] * 1e3) for v in CUTS}

    # ROUTED WIRE CAPACITANCE
    pooled_lengths = np.vstack([d["lengths"][~d["clock"]] for d in data.values()])
    pooled_caps = np.concatenate([d["cap"][~d["clock"]] for d in data.values()])
    pooled = least_squares(pooled_lengths, pooled_caps, METALS)
    capacitance, sources = {}, {}
    for name, d in data.items():
        signal = ~d["clock"]
        share = d["lengths"][signal].sum(0) / d["lengths"][signal].sum()
        rich = [m for m, s in zip(METALS, share) if s >= MIN_SHARE]
        rich_lengths = d["lengths"][signal][:, [METALS.index(m) for m in rich]]
        residual = d["cap"][signal] - d["lengths"][signal] @ np.array(
            [0.0 if m in rich else pooled.get(m, 0.0) for m in METALS])
        own = least_squares(rich_lengths, residual, rich)
        values, origin = {}, {}
        for m in METALS:
            if m in own:
                values[m], origin[m] = own[m], "fit"
            elif m in pooled:
                values[m], origin[m] = pooled[m], "pooled"
        fitted = list(values)
        for m in METALS:
            if m not in values:
                nearest = min(fitted, key=lambda layer: abs(int(layer[1:]) - int(m[1:])))
                values[m], origin[m] = values[nearest], "from " + nearest
        capacitance[name], sources[name] = values, origin

    # PER-LAYER FIT QUALITY
    print("\nper-layer values on routed nets, predicted/extracted")
    print("%-44s %6s  %6s %6s %6s %6s" % ("", "nets", "p10", "median", "p90", "sum"))
    for name, d in data.items():
        predicted_cap = d["lengths"] @ np.array([capacitance[name][m] for m in METALS])
        predicted_res = np.hstack([d["lengths"], d["cuts"]]) @ np.array(
            [resistance[m] for m in METALS] + [vias[v] for v in CUTS])
        for group in GROUPS:
            keep = d["clock"] if group == "clock" else ~d["clock"]
            print(quality_line("%s %s capacitance" % (name, group), ratios(predicted_cap[keep], d["cap"][keep])))
            print(quality_line("%s %s resistance" % (name, group), ratios(predicted_res[keep], d["res"][keep])))
        other = [o for o in data if o != name]
        for o in other:
            predicted = d["lengths"][~d["clock"]] @ np.array([capacitance[o][m] for m in METALS])
            print(quality_line("%s signal capacitance, %s values" % (name, o),
                               ratios(predicted, d["cap"][~d["clock"]])))

    # STEINER LENGTHS
    # With unit wire RC the estimate's capacitance is the Steiner length, and the rest of its
    # resistance is what it adds at the pins from the via values. A second pass with another
    # clock value marks the nets that get the clock RC, which are the non-leaf clock nets only.
    jobs = []
    for name, level in levels.items():
        unit_rc = os.path.join(args.work, name + "_unit_rc.tcl")
        with open(unit_rc, "w") as stream:
            stream.write("\n".join(["set_layer_rc -via %s -resistance %.5E" % (v, vias[v] / 1e3) for v in CUTS]
                                   + tcl_layers(resistance, capacitance[name], "")
                                   + ["set_wire_rc -signal -resistance 1 -capacitance 1",
                                      "set_wire_rc -clock -resistance 1 -capacitance 1"]) + "\n")
        steps = "\n".join([
            "source $platform/setRC.tcl",
            "estimate_parasitics -placement -spef_file %s_platform.spef" % name,
            TIMING.format(label="platform"),
            "source %s" % unit_rc,
            "estimate_parasitics -placement -spef_file %s_unit.spef" % name,
            "set_wire_rc -clock -resistance 1 -capacitance 2",
            "estimate_parasitics -placement -spef_file %s_tag.spef" % name,
        ])
        jobs.append((name + "_estimate", session_script(level, steps)))
    run_sessions(jobs, args.work)

    # WIRE RC FOR THE PLACEMENT ESTIMATE
    # Each value is a ratio of totals, so the estimate's wire totals of a level match sign-off.
    # Short nets then come out high in capacitance and low in resistance, because their pin
    # vias and jogs do not scale with length.
    wires = {}
    for name, d in data.items():
        caps, resistances = spef_totals(os.path.join(args.work, name + "_unit.spef"))
        tagged, _ = spef_totals(os.path.join(args.work, name + "_tag.spef"))
        length = np.array([caps.get(n, 0.0) for n in d["names"]])
        pins = np.array([resistances.get(n, 0.0) for n in d["names"]]) - length * 1e3
        tree = np.array([tagged.get(n, 0.0) for n in d["names"]]) > 1.5 * length
        d["steiner"], d["tree"] = length, tree
        wires[name] = {}
        for group in GROUPS:
            keep = (tree if group == "clock" else ~d["clock"]) & (length > 0)
            if not keep.any():
                sys.exit("%s has no %s nets in the estimate" % (name, group))
            wire = d["res"][keep] - pins[keep]
            wires[name][group] = (wire.sum() / length[keep].sum(), d["cap"][keep].sum() / length[keep].sum())
        print("%s: %d clock nets, %d of them estimated with the clock RC"
              % (name, d["clock"].sum(), (tree & (length > 0)).sum()))

    # WRITE
    command = "python3 scripts/rc_fit.py" + "".join(
        " %s %s" % (flag, shlex.quote(value)) for flag, value in [
            ("--top-odb", args.top_odb), ("--top-spef", args.top_spef),
            ("--peer-odb", args.peer_odb), ("--peer-spef", args.peer_spef)])
    write_rc_file(args.out, command.replace(REPO + "/", ""), vias, resistance, capacitance, wires, list(levels))
    print("\nwrote %s" % args.out)

    # VALUES
    print("\n%-6s %12s %12s %12s  %s" % ("layer", "R platform", "R fitted", "R rules", "kohm/um"))
    for m in METALS:
        base = platform_layers.get(m, (float("nan"), float("nan")))
        print("%-6s %12.5f %12.5f %12.5f  %s" % (m, base[0], resistance[m] / 1e3, rules[m],
                                               "fit" if m in resistance_fit else "rules"))
    print("\n%-6s %12s %12s  %s" % ("cut", "R platform", "R fitted", "kohm"))
    for v in CUTS:
        count = sum(d["cuts"][:, CUTS.index(v)].sum() for d in data.values())
        print("%-6s %12.5f %12.5f  %s" % (v, platform_vias[v], vias[v] / 1e3,
                                        "fit, %d cuts" % count if v in resistance_fit else "platform"))
    print("\n%-6s %12s" % ("layer", "C platform") + "".join(" %12s %-9s" % ("C " + n, "") for n in levels) + "  fF/um")
    for m in METALS:
        base = platform_layers.get(m, (float("nan"), float("nan")))
        print("%-6s %12.5f" % (m, base[1]) + "".join(
            " %12.5f %-9s" % (capacitance[n][m], sources[n][m]) for n in levels))
    print("\n%-16s %16s %16s" % ("set_wire_rc", "R kohm/um", "C fF/um"))
    for group in GROUPS:
        print("%-16s %16.5f %16.5f" % ("platform " + group, *platform_wires[group]))
        for name in levels:
            print("%-16s %16.5f %16.5f" % ("%s %s" % (name, group), wires[name][group][0] / 1e3, wires[name][group][1]))

    if args.validate:
        validate(levels, data, args)


# VALIDATION

def timing_lines(path):
    with open(path) as stream:
        return [line.split()[1:] for line in stream if line.startswith("TIMING ")]


def validate(levels, data, args):
    jobs = []
    for name, level in levels.items():
        steps = "\n".join([
            "source %s" % args.out,
            "estimate_parasitics -placement -spef_file %s_fitted.spef" % name,
            TIMING.format(label="fitted"),
            "sta::set_path_divider [lindex [exec grep -m1 DIVIDER %s] 1]" % level["spef"],
            "read_spef %s" % level["spef"],
            "sta::set_path_divider /",
            TIMING.format(label="sign-off"),
        ])
        jobs.append((name + "_validate", session_script(level, steps)))
    run_sessions(jobs, args.work)

    print("\nplacement estimate against sign-off, extracted/estimated")
    print("%-44s %6s  %6s %6s %6s %6s" % ("", "nets", "p10", "median", "p90", "sum"))
    for name, d in data.items():
        groups = {"data": ~d["clock"], "data >= 50 um": ~d["clock"] & (d["steiner"] >= 50),
                  "clock leaf": d["clock"] & ~d["tree"], "clock tree": d["tree"],
                  "all": np.ones(len(d["clock"]), bool)}
        for values in ("platform", "fitted"):
            caps, resistances = spef_totals(os.path.join(args.work, "%s_%s.spef" % (name, values)))
            cap = np.array([caps.get(n, 0.0) for n in d["names"]])
            res = np.array([resistances.get(n, 0.0) for n in d["names"]])
            for group, keep in groups.items():
                keep = keep & (cap > 0)
                print(quality_line("%s %s %s C" % (name, values, group), ratios(d["cap"][keep], cap[keep])))
                print(quality_line("%s %s %s R" % (name, values, group), ratios(d["res"][keep], res[keep])))

    print("\ntiming at SS in the estimate session, ps")
    print("%-10s %-10s %10s %12s %10s" % ("", "", "setup WNS", "setup TNS", "hold WNS"))
    for name in levels:
        rows = timing_lines(os.path.join(args.work, name + "_estimate.log"))
        rows += timing_lines(os.path.join(args.work, name + "_validate.log"))
        if len(rows) != 3:
            sys.exit("missing timing lines for %s" % name)
        for label, worst, total, hold in rows:
            print("%-10s %-10s %10s %12s %10s" % (name, label, worst, total, hold))


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "lengths":
        write_lengths(sys.argv[2], sys.argv[3])
    else:
        main()
