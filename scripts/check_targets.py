import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))

# LIMITS
# Each is the figure from the requirements' table of physical targets.
SKEW_LIMIT_PS = 80.0
SLVT_LIMIT_PCT = 25.0
TARGET_ASPECT = 1.4
ASPECT_TOLERANCE = 0.05
TARGET_UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.02

# A clock net that drives more pins than this has no tree under it.
UNBUILT_TREE_FANOUT = 200

PHYSICAL_ONLY = {"CORE_WELLTAP": "taps", "CORE_SPACER": "fill and decap", "CORE_ENDCAP": "end caps"}
CORNER_LIBS = {"SS": "SLOW_LIB_FILES", "TT": "TYPICAL_LIB_FILES", "FF": "FAST_LIB_FILES"}
MODE_SDC = {mode: os.path.join(ROOT, "constraints", f"ttag_{mode}.sdc") for mode in ("func", "shift")}
FUNC_SDC = MODE_SDC["func"]


class CheckError(Exception):
    pass


def require_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")


def read_block(path):
    require_file(path)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise CheckError(f"cannot read {path}")
    return database.getChip().getBlock()


def verdict(name, figure, problems):
    if problems:
        print(f"FAIL {name}: {figure}")
        for problem in problems[:20]:
            print(f"    {problem}")
        if len(problems) > 20:
            print(f"    and {len(problems) - 20} more")
        return 1
    print(f"PASS {name}: {figure}")
    return 0


# TIMING SESSION
# Liberty first, then the database, then the SDC, as the flow loads them.
def open_timing(database, corner, sdc_files):
    from session import open_design, tcl

    require_file(database)
    for path in sdc_files:
        require_file(path)
    libs = CORNER_LIBS[corner]
    if not os.environ.get(libs):
        raise CheckError(f"{libs} is not set, run through make")
    for path in os.environ[libs].split():
        require_file(path)
    tech, design = open_design(database=database, corner_libs=libs)
    tcl(design, "source $::env(PLATFORM_DIR)/liberty_suppressions.tcl")
    return tech, design, lambda command: tcl(design, command)


# Parasitics come from a SPEF if one is given. A routed database without one
# is extracted with the platform's rules, and a placed one is estimated.
# Clocks must be propagated first, since the estimate leaves ideal clock nets
# without wire load.
def load_parasitics(design, tcl, spef, clock_layer=None):
    tcl("source $::env(PLATFORM_DIR)/setRC.tcl")
    if spef:
        require_file(spef)
        tcl(f"read_spef {spef}")
        return f"SPEF {spef}"
    routed = any(net.getWire() is not None for net in design.getBlock().getNets())
    if routed:
        rules = os.path.join(os.environ["PLATFORM_DIR"], "rcx_patterns.rules")
        require_file(rules)
        spef = os.path.join(tempfile.mkdtemp(prefix="check_targets."), "extracted.spef")
        tcl("define_process_corner -ext_model_index 0 X")
        tcl(f"extract_parasitics -ext_model_file {rules}")
        tcl(f"write_spef {spef}")
        tcl(f"read_spef {spef}")
        shutil.rmtree(os.path.dirname(spef))
        return "extracted from the routing by OpenRCX with the platform rules"
    if clock_layer:
        tcl(f"set_wire_rc -clock -layer {clock_layer}")
        tcl("estimate_parasitics -placement")
        return f"estimated from placement, clock wires as {clock_layer}"
    tcl("estimate_parasitics -placement")
    return "estimated from placement with the platform set_wire_rc"


# CLOCK NETWORK
# The walk starts at the clock port and passes through buffers, inverters and
# other combinational cells. A clock pin of a register, clock gate or macro is a
# sink, and a clock gate is also followed through to its output.
class ClockNetwork:
    def __init__(self, design, tcl, port):
        self.design = design
        self.block = design.getBlock()
        self.tcl = tcl
        self.clock_pins = {}
        self.sinks = []
        self.tree_pins = []
        self.problems = []
        self.widest = (0, None)
        bterm = self.block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise CheckError(f"no net on port {port}")
        self.walk(bterm.getNet())

    def liberty_clock_pins(self, master):
        name = master.getName()
        if name not in self.clock_pins:
            if self.tcl(f"llength [get_lib_cells -quiet */{name}]") == "0":
                raise CheckError(f"no Liberty cell for {name}")
            found = self.tcl(f"join [lmap pin [get_lib_pins */{name}/*] "
                             f"{{if {{[get_property $pin is_clock]}} {{get_name $pin}} else continue}}]")
            self.clock_pins[name] = set(found.split())
        return self.clock_pins[name]

    def outputs(self, inst):
        return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]

    def walk(self, root):
        pending = [root]
        seen = set()
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) > self.widest[0]:
                self.widest = (len(loads), net.getName())
            for iterm in net.getITerms():
                if iterm.isOutputSignal() or iterm.isInputSignal():
                    self.tree_pins.append(iterm)
            for iterm in loads:
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                label = f"{inst.getName()}/{pin} ({master.getName()})"
                if pin in self.liberty_clock_pins(master):
                    self.sinks.append(iterm)
                    if master.getName().startswith("ICG"):
                        pending.extend(self.outputs(inst))
                elif master.isBlock() or self.design.isSequential(master):
                    self.problems.append(f"the clock reaches the data pin {label}")
                elif master.getName().startswith("ICG"):
                    self.problems.append(f"the clock reaches the enable {label}")
                else:
                    pending.extend(self.outputs(inst))

    def kind(self, iterm):
        master = iterm.getInst().getMaster()
        if master.isBlock():
            return "SRAM"
        if master.getName().startswith("ICG"):
            return "clock gate"
        return "register"


def picoseconds(seconds):
    return seconds * 1e12


# CORE CLOCK SKEW
# Sinks are compared on the late arrival of the rising edge, with the SDC's
# derates, so the OCV between two sinks is not counted as skew.
def check_skew(arguments):
    from openroad import Timing

    tech, design, tcl = open_timing(arguments.database, "SS", [FUNC_SDC])
    tcl(f"read_sdc {FUNC_SDC}")
    tcl("set_propagated_clock [all_clocks]")
    source = load_parasitics(design, tcl, arguments.spef, arguments.clock_layer)
    print(f"     {arguments.database}, SS, functional mode, parasitics {source}")

    network = ClockNetwork(design, tcl, "clk")
    if network.problems:
        return verdict("core clock skew", "clock network not understood", network.problems)
    if network.widest[0] > UNBUILT_TREE_FANOUT:
        return verdict("core clock skew", "no clock tree",
                       [f"{network.widest[1]} drives {network.widest[0]} pins, so the database has no tree to measure"])

    registers = int(tcl("llength [all_registers -clock clk -clock_pins]"))
    counts = {}
    for iterm in network.sinks:
        kind = network.kind(iterm)
        counts[kind] = counts.get(kind, 0) + 1
    print("     sinks: " + ", ".join(f"{counts[kind]} {kind} pins" for kind in sorted(counts)))
    if registers != len(network.sinks) - counts.get("clock gate", 0):
        raise CheckError(f"OpenSTA finds {registers} register clock pins on clk, the walk "
                         f"{len(network.sinks) - counts.get('clock gate', 0)}")

    timing = Timing(design)
    arrivals = []
    for iterm in network.sinks:
        arrival = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
        if timing.isTimeInf(arrival):
            raise CheckError(f"no clock arrival at {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        arrivals.append((picoseconds(arrival), iterm))
    arrivals.sort(key=lambda item: item[0])

    def label(entry):
        iterm = entry[1]
        return f"{entry[0]:.1f} ps at {iterm.getInst().getName()}/{iterm.getMTerm().getName()}"

    print(f"     earliest {label(arrivals[0])}")
    print(f"     latest {label(arrivals[-1])}")
    for kind in sorted(counts):
        times = [time for time, iterm in arrivals if network.kind(iterm) == kind]
        print(f"     {kind} pins {min(times):.1f} to {max(times):.1f} ps, spread {max(times) - min(times):.1f} ps")
    skew = arrivals[-1][0] - arrivals[0][0]
    problems = []
    if skew > arguments.limit:
        problems.append(f"{skew - arguments.limit:.1f} ps over the limit between the earliest and latest sink")
    latest = ""
    if arguments.latest_limit is not None:
        latest = f", latest sink {arrivals[-1][0]:.1f} ps, limit {arguments.latest_limit:.0f} ps"
        if arrivals[-1][0] > arguments.latest_limit:
            problems.append(f"latest sink {arrivals[-1][0] - arguments.latest_limit:.1f} ps over its limit")
    return verdict("core clock skew", f"{skew:.1f} ps over {len(arrivals)} sinks, limit {arguments.limit:.0f} ps{latest}",
                   problems)


# SLVT SHARE
# Every standard cell counts, buffers, tie cells and the clock tree included.
# Taps, fill and decap are physical only and are left out, as are the macros.
def check_slvt(arguments):
    block = read_block(arguments.database)
    counted = 0
    slvt = 0
    left_out = {}
    problems = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            left_out["macros"] = left_out.get("macros", 0) + 1
            continue
        if kind in PHYSICAL_ONLY:
            left_out[PHYSICAL_ONLY[kind]] = left_out.get(PHYSICAL_ONLY[kind], 0) + 1
            continue
        match = re.fullmatch(r".+_ASAP7_75t_(R|L|SL|SRAM)", master.getName())
        if match is None:
            raise CheckError(f"{inst.getName()} has master {master.getName()} of no known threshold voltage")
        counted += 1
        if match[1] == "SL":
            slvt += 1
    if counted == 0:
        raise CheckError(f"no standard cells in {arguments.database}")
    share = 100.0 * slvt / counted
    print(f"     {arguments.database}: {slvt} SLVT of {counted} standard cells; left out "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    if share > arguments.limit:
        problems.append(f"SLVT share {share:.2f}%, limit {arguments.limit:.0f}%")
    return verdict("SLVT share", f"{share:.2f}% of {counted} cells, limit {arguments.limit:.0f}%", problems)


# OUTLINE
# Utilization counts each plain flop as the scan flop that replaces it, as the
# floorplan sized the core, and leaves the taps out.
def check_outline(arguments):
    block = read_block(arguments.database)
    dbu = block.getDbUnitsPerMicron()
    problems = []

    die = block.getDieArea()
    polygon = block.getDieAreaPolygon()
    if not polygon.isRect():
        problems.append(f"the die is a polygon of {len(polygon.getPoints())} corners")
    core = block.getCoreArea()
    rows = list(block.getRows())
    if not rows:
        raise CheckError(f"no rows in {arguments.database}")
    if core.xMin() < die.xMin() or core.yMin() < die.yMin() or core.xMax() > die.xMax() or core.yMax() > die.yMax():
        problems.append("the core reaches outside the die")

    shapes = {"die": die, "core": core}
    figures = []
    for name, rect in shapes.items():
        width = rect.dx() / dbu
        height = rect.dy() / dbu
        aspect = height / width
        figures.append(f"{name} {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
        if abs(aspect / TARGET_ASPECT - 1) > ASPECT_TOLERANCE:
            problems.append(f"{name} aspect {aspect:.3f}, target {TARGET_ASPECT} within 5%")

    plain = os.environ.get("PLAIN_FLOP")
    scan = os.environ.get("SCAN_FLOP")
    if not plain or not scan:
        raise CheckError("PLAIN_FLOP and SCAN_FLOP are not set, run through make")
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            continue
        if master.getName().startswith(plain + "_"):
            replacement = block.getDb().findMaster(master.getName().replace(plain, scan, 1))
            if replacement is None:
                raise CheckError(f"no {scan} master for {master.getName()}")
            master = replacement
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    utilization = (cell_area + macro_area) / (core.dx() * core.dy() / dbu / dbu)
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"utilization {utilization:.3f}, target {TARGET_UTILIZATION} within {UTILIZATION_TOLERANCE}")
    print(f"     {arguments.database}: " + ", ".join(figures))
    print(f"     cells {cell_area:.1f} um2 with scan flops, macros {macro_area:.1f} um2")
    return verdict("outline", f"die aspect {die.dy() / die.dx():.3f}, core aspect {core.dy() / core.dx():.3f}, "
                   f"utilization {utilization:.3f}", problems)


# CLOCK-PATH SLEW
# The limits are taken from the SDC as OpenSTA reads it, by wrapping
# set_max_transition, so that variables and sourced files count. A limit given
# for one edge alone is held against both.
def check_clock_slew(arguments):
    from openroad import Timing

    sdc_files = arguments.sdc or [MODE_SDC[arguments.mode]]
    tech, design, tcl = open_timing(arguments.database, arguments.corner, sdc_files)
    tcl("rename set_max_transition ::clock_path_limit_original")
    tcl("set ::clock_path_limits {}")
    tcl("proc set_max_transition {args} { "
        "if {{-clock_path} in $args} { lappend ::clock_path_limits "
        "[list [lindex [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*] 0] "
        "[lmap clock [lindex $args end] {get_name $clock}]] }; "
        "::clock_path_limit_original {*}$args }")
    for path in sdc_files:
        tcl(f"read_sdc {path}")
    name = f"clock-path slew {arguments.mode} {arguments.corner}"
    limits = []
    for entry in tcl("join [lmap limit $::clock_path_limits {join [concat [lindex $limit 0] [lindex $limit 1]]}] \\n").splitlines():
        fields = entry.split()
        if len(fields) < 2:
            raise CheckError(f"set_max_transition -clock_path not understood: {entry}")
        limits.append((float(fields[0]), fields[1:]))
    if not limits:
        files = " ".join(os.path.relpath(path, ROOT) for path in sdc_files)
        print(f"PASS {name}: {files} sets no set_max_transition -clock_path, nothing to measure")
        return 0

    tcl("set_propagated_clock [all_clocks]")
    source = load_parasitics(design, tcl, arguments.spef, arguments.clock_layer)
    print(f"     {arguments.database}, parasitics {source}")
    timing = Timing(design)
    worst = (0.0, None, None)
    problems = []
    for limit, clocks in limits:
        for clock in clocks:
            ports = tcl(f"join [lmap pin [get_property [get_clocks {{{clock}}}] sources] {{get_name $pin}}]").split()
            if not ports:
                raise CheckError(f"clock {clock} has no source port")
            for port in ports:
                network = ClockNetwork(design, tcl, port)
                if network.problems:
                    return verdict(name, f"clock {clock} not understood", network.problems)
                for iterm in network.tree_pins:
                    slew = picoseconds(timing.getPinSlew(iterm, Timing.Max))
                    label = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                    if slew > worst[0]:
                        worst = (slew, label, limit)
                    if slew > limit:
                        problems.append(f"{slew:.1f} ps at {label} on {clock}, limit {limit:g} ps")
                print(f"     {clock}: {len(network.tree_pins)} pins, limit {limit:g} ps")
    problems.sort(key=lambda text: -float(text.split()[0]))
    return verdict(name, f"worst {worst[0]:.1f} ps at {worst[1]}, limit {worst[2]:g} ps", problems)


# FAILURE CASES
# Each check is run on inputs that must fail, and the SLVT count once on a
# known share. The outline case gets a run-time copy of the floorplan whose die
# is made square, and the SLVT cases a copy of the placement with every tenth
# counted cell swapped to its SLVT twin.
def selftest(arguments):
    openroad = ["openroad", "-no_splash", "-threads", os.environ.get("NUM_THREADS", "4"), "-python", "-exit",
                os.path.abspath(__file__)]
    scratch = tempfile.mkdtemp(prefix="check_targets.")

    square = os.path.join(scratch, "square.odb")
    block = read_block(arguments.floorplan)
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + die.dy(), die.yMax()))
    odb.write_db(block.getDb(), square)

    slvt = os.path.join(scratch, "slvt.odb")
    block = read_block(arguments.placed)
    database = block.getDb()
    lef = os.path.join(os.environ["PLATFORM_DIR"], "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
    require_file(lef)
    odb.read_lef(database, lef)
    counted = 0
    swapped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_ONLY:
            continue
        counted += 1
        twin = database.findMaster(re.sub(r"_(R|L)$", "_SL", master.getName()))
        if counted % 10 == 0 and twin is not None and inst.swapMaster(twin):
            swapped += 1
    odb.write_db(database, slvt)
    print(f"     SLVT copy: {swapped} of {counted} cells swapped, {100.0 * swapped / counted:.2f}%")

    limit_sdc = os.path.join(scratch, "limit.sdc")
    with open(limit_sdc, "w") as file:
        file.write("set_max_transition -clock_path 5 [get_clocks clk]\n")

    cases = [
        ("SLVT copy at the 25% limit", 0, ["slvt", slvt]),
        ("SLVT copy at a 0% limit", 1, ["slvt", slvt, "--limit", "0"]),
        ("outline with a square die", 1, ["outline", square]),
        ("outline on a missing database", 1, ["outline", os.path.join(scratch, "missing.odb")]),
        ("clock-path slew at 5 ps", 1, ["clock-slew", arguments.placed, "--sdc", FUNC_SDC, limit_sdc]),
    ]
    if arguments.tree:
        cases.append(("core clock skew at 10 ps", 1, ["skew", arguments.tree, "--limit", "10"]))
        cases.append(("latest sink at 10 ps", 1, ["skew", arguments.tree, "--limit", "1000", "--latest-limit", "10"]))
    failures = 0
    for label, expected, command in cases:
        run = subprocess.run(openroad + command, capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
        failed = run.returncode != 0 and any(line.startswith("FAIL") for line in lines)
        passed = run.returncode == 0 and lines and all(line.startswith("PASS") for line in lines)
        if (failed if expected else passed):
            print(f"PASS selftest {label}: exit {run.returncode}, {lines[-1]}")
        else:
            failures += 1
            print(f"FAIL selftest {label}: exit {run.returncode}")
            print(run.stdout[-2000:] + run.stderr[-2000:])
    shutil.rmtree(scratch)
    return failures


parser = argparse.ArgumentParser(prog="check_targets.py")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("skew")
command.add_argument("database")
command.add_argument("--spef")
command.add_argument("--clock-layer", help="estimate unrouted clock wires as this layer")
command.add_argument("--limit", type=float, default=SKEW_LIMIT_PS, help="ps")
command.add_argument("--latest-limit", type=float, help="latest sink arrival, ps")
command.set_defaults(run=check_skew)
command = commands.add_parser("slvt")
command.add_argument("database")
command.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="percent of cells")
command.set_defaults(run=check_slvt)
command = commands.add_parser("outline")
command.add_argument("database")
command.set_defaults(run=check_outline)
command = commands.add_parser("clock-slew")
command.add_argument("database")
command.add_argument("--mode", choices=sorted(MODE_SDC), default="func")
command.add_argument("--corner", choices=sorted(CORNER_LIBS), default="SS")
command.add_argument("--sdc", nargs="+", help="in place of the mode's SDC")
command.add_argument("--spef")
command.add_argument("--clock-layer", help="estimate unrouted clock wires as this layer")
command.set_defaults(run=check_clock_slew)
command = commands.add_parser("selftest")
command.add_argument("placed")
command.add_argument("floorplan")
command.add_argument("--tree", help="a database with a clock tree, for the skew case")
command.set_defaults(run=selftest)

arguments = parser.parse_args()
try:
    status = arguments.run(arguments)
except Exception as error:
    print(f"FAIL {arguments.command}: {error}")
    status = 2
sys.stdout.flush()
sys.exit(1 if status else 0)
