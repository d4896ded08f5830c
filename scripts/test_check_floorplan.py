#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_check_floorplan.py
# Floorplan check against damaged copies of layouts
# ------------------------------------------------------------------------------

import csv
import functools
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import tomllib

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
PARTITION_DEF = os.environ.get("CHECK_PARTITION_DEF", os.path.join(ROOT, "build/acq_subcarrier/place.def"))
TOP_DEF = os.environ.get("CHECK_TOP_DEF", os.path.join(ROOT, "build/furling_acq/place.def"))
ROUTED_TOP_DEF = os.environ.get("CHECK_ROUTED_TOP_DEF", os.path.join(ROOT, "build/furling_acq/final.def"))
B_PARTITION_DEF = os.environ.get("CHECK_B_PARTITION_DEF", os.path.join(ROOT, "build/b/acq_subcarrier/place.def"))
B_TOP_DEF = os.environ.get("CHECK_B_TOP_DEF", os.path.join(ROOT, "build/b/furling_acq/place.def"))
PLL_LEF = os.path.join(ROOT, "views/deskew_pll.lef")
CASES = os.path.join(ROOT, "tests/cases")


def flow_setting(name, empty=False):
    value = os.environ.get(name, "").strip()
    assert name in os.environ and (value or empty), f"{name} is not set, the flow's settings come from make test-checks"
    return value


# The spare settings, floorplan options and limits files are the flow's,
# passed in by make
SPARE_GROUP = flow_setting("SPARE_GROUP")
SPARE_TIE_CELL = flow_setting("SPARE_TIE_CELL")
SPARE_TIES = int(flow_setting("SPARE_TIES"))
SPARE_SETTINGS = [f"SPARE_GROUP={SPARE_GROUP}", f"SPARE_TIE_CELL={SPARE_TIE_CELL}", f"SPARE_TIES={SPARE_TIES}",
                  f"SPARE_TIE_FANOUT={flow_setting('SPARE_TIE_FANOUT')}"]
PARTITION_SPARE_GRID = flow_setting("PARTITION_SPARE_GRID")
TOP_SPARE_GRID = flow_setting("TOP_SPARE_GRID")
TOP_SPARE_REGIONS = flow_setting("TOP_SPARE_REGIONS")


def partition_settings(outline, prefix=""):
    floorplan = flow_setting(prefix + "PARTITION_FLOORPLAN_ARGS", empty=True)
    return ["CORE_UTILIZATION=52", "MIN_ROUTING_LAYER=M2", "MAX_ROUTING_LAYER=M5",
            f"PARTITION_FLOORPLAN_ARGS={floorplan}"] + SPARE_SETTINGS + [
        f"SPARE_GRID={flow_setting(prefix + 'PARTITION_SPARE_GRID')}",
        f"SPARE_REGIONS={flow_setting(prefix + 'PARTITION_SPARE_REGIONS')}",
        f"SPARE_REACH={flow_setting(prefix + 'PARTITION_SPARE_REACH')}", f"OUTLINE={outline}"]


def top_settings(outline, prefix=""):
    return ["MIN_ROUTING_LAYER=M2", "MAX_ROUTING_LAYER=M7", "TOP_CHANNEL=8.1",
            "TOP_WEST_CHANNEL=8.1", "TOP_NORTH_CHANNEL=5.13", "TOP_PLL_HALO=4.0"] + SPARE_SETTINGS + [
        f"SPARE_GRID={flow_setting(prefix + 'TOP_SPARE_GRID')}",
        f"SPARE_REGIONS={flow_setting(prefix + 'TOP_SPARE_REGIONS')}",
        f"SPARE_REACH={flow_setting(prefix + 'TOP_SPARE_REACH')}", f"OUTLINE={outline}"]


def limits_files(name):
    return tuple(os.path.join(ROOT, path) for path in flow_setting(name).split())


PARTITION_SETTINGS = partition_settings("base")
TOP_SETTINGS = top_settings("base")
LIMITS = {"partition": limits_files("CHECK_PARTITION_LIMITS"), "top": limits_files("CHECK_TOP_LIMITS")}

# Outline B's settings carry the prefix B_
B_PARTITION_SETTINGS = partition_settings("b", "B_")
B_TOP_SETTINGS = top_settings("b", "B_")
B_LIMITS = {"partition": limits_files("B_CHECK_PARTITION_LIMITS"), "top": limits_files("B_CHECK_TOP_LIMITS")}

SCRATCH_DIRECTORY = tempfile.TemporaryDirectory(prefix="check_floorplan_")
SCRATCH = SCRATCH_DIRECTORY.name


def lef_files():
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME is not set, the kit's LEFs cannot be found"
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram_256x64.lef"]
    return [os.path.join(lef_dir, name) for name in names] + [PLL_LEF]


def partition_text():
    assert os.path.exists(PARTITION_DEF), f"{PARTITION_DEF} is missing, place the partition first"
    with open(PARTITION_DEF) as handle:
        return handle.read()


# ==============================================================================
# Running the check
# ==============================================================================

RUNS = {}


def run(level, text, settings=None, partition=None, used=None, routed=False, limits=None):
    """Exit code, items and output of one check, the routed top's kept for the next test."""
    settings = settings or (PARTITION_SETTINGS if level == "partition" else TOP_SETTINGS)
    limits = LIMITS[level] if limits is None else tuple(limits)
    key = (level, hashlib.sha1(text.encode()).hexdigest(), tuple(settings), partition, used, routed, limits)
    if key in RUNS:
        return RUNS[key]
    path = os.path.join(SCRATCH, f"{level}.def")
    with open(path, "w") as handle:
        handle.write(text)
    command = [sys.executable, CHECK, "--level", level, "--def", path, "--lef"] + lef_files()
    if level == "top":
        command += ["--partition-def", partition or PARTITION_DEF]
    for path in limits:
        command += ["--limits", path]
    for setting in settings:
        command += ["--setting", setting]
    if used:
        command += ["--used-spares", os.path.join(CASES, used)]
    if routed:
        command += ["--routed"]
    result = subprocess.run(command, capture_output=True, text=True)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL|INFO)  (\S.*?)\s{2,}(.*)$", line)
        if match:
            items[match.group(2)] = (match.group(1), match.group(3))
    RUNS[key] = (result.returncode, items, result.stdout + result.stderr)
    return RUNS[key]


def assert_fails(level, original, damaged, item, damaged_settings=None, placed=False, settings=None):
    """The item passes on the original and fails on the damaged copy.

    On a placed top an item that fails already shows nothing, so the test is
    skipped there and the built top still covers it.
    """
    code, items, output = run(level, original, settings)
    if placed and items.get(item, ("",))[0] != "PASS":
        pytest.skip(f"{item} fails on the placed top already")
    assert items.get(item, ("",))[0] == "PASS", f"{item} does not pass on the original:\n{output}"
    code, items, output = run(level, damaged, damaged_settings or settings)
    assert code != 0, f"exit 0 on a damaged {level}:\n{output}"
    assert items.get(item, ("",))[0] == "FAIL", f"{item} did not fail:\n{output}"


def replace_once(pattern, replacement, text, flags=re.M):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    assert count == 1, f"no match for {pattern}"
    return changed


def component_pattern(master):
    return rf"(^\s*-\s+\S+\s+{master}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)"


def move_pin(text, name, x, y):
    pattern = rf"(^\s*-\s+{re.escape(name)}\s+\+\s+NET[^;]*?\+\s+(?:FIXED|PLACED)\s+\()\s*-?\d+\s+-?\d+\s*(\))"
    return replace_once(pattern, rf"\g<1> {x} {y} \g<2>", text, flags=re.M | re.S)


def component_origin(text, name):
    match = re.search(rf"^\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      text, re.M)
    assert match, f"no component {name}"
    return int(match.group(1)), int(match.group(2))


def move_component(text, name, x, y):
    pattern = rf"(^\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\()\s*-?\d+\s+-?\d+\s*(\))"
    return replace_once(pattern, rf"\g<1> {x} {y} \g<2>", text)


def remove_component(text, name):
    """The layout without one instance and its connections."""
    text = replace_once(rf"^\s*-\s+{re.escape(name)}\s+\S+\s+\+[^;]*;\n", "", text)
    return remove_connection(text, name)


def remove_connection(text, instance, pin=r"\S+"):
    start = text.index("\nNETS ")
    nets, count = re.subn(rf"\(\s*{re.escape(instance)}\s+{pin}\s*\)", "", text[start:])
    assert count, f"no connection of {instance}"
    return text[:start] + nets


def add_connection(text, net, instance, pin):
    start = text.index("\nNETS ")
    pattern = re.compile(rf"^(\s*-\s+{re.escape(net)}\s+\([^;]*?)(\s*(?:\+[^;]*)?;)", re.M | re.S)
    match = pattern.search(text, start)
    assert match, f"no net {net}"
    return text[:match.end(1)] + f" ( {instance} {pin} )" + text[match.end(1):]


def net_loads(text, net):
    start = text.index("\nNETS ")
    match = re.compile(rf"^\s*-\s+{re.escape(net)}\s+(\([^;+]*)", re.M).search(text, start)
    assert match, f"no net {net}"
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1))


def goal(files, figure):
    """The least max of a goal over the limits files."""
    values = []
    for path in files:
        with open(path, "rb") as handle:
            values += [entry["max"] for entry in tomllib.load(handle).get("goal", []) if entry.get("figure") == figure]
    assert values, f"no goal {figure} in {' '.join(files)}"
    return min(values)


def changed_limits(path, pattern, replacement, case):
    """A copy of a limits file in a folder of the scratch area named after the case, with one change."""
    with open(path) as handle:
        changed = replace_once(pattern, replacement, handle.read())
    folder = os.path.join(SCRATCH, case)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(changed)
    return copy


def goal_max(figure):
    """The max line of one goal, after its figure line."""
    return rf'(^figure\s*=\s*"{figure}"[^\n]*\n)max\s*=[^\n]*'


def die_of(text):
    numbers = [int(value) for value in re.search(r"DIEAREA([^;]*);", text).group(1).split() if value.lstrip("-").isdigit()]
    return numbers[:4]


# ==============================================================================
# Partition
# ==============================================================================

def test_partition_passes():
    code, items, output = run("partition", partition_text())
    failed = [item for item, (status, _) in items.items() if status == "FAIL"]
    assert code == 0 and not failed, f"the placed partition fails {failed}:\n{output}"


def test_trace_sram_mirrored():
    original = partition_text()
    damaged = replace_once(component_pattern("fakeram_256x64"), r"\g<1>FN", original)
    assert_fails("partition", original, damaged, "trace SRAM")


def test_register_file_unmirrored():
    original = partition_text()
    damaged = replace_once(component_pattern("fakeregfile_64x64"), r"\g<1>N", original)
    assert_fails("partition", original, damaged, "register file column")


def test_clock_pin_on_west_edge():
    original = partition_text()
    x1, y1, x2, y2 = die_of(original)
    damaged = move_pin(original, "clk", x1 + 42, (y1 + y2) // 2)
    assert_fails("partition", original, damaged, "pin sides")


def test_input_pin_on_east_edge():
    original = partition_text()
    x1, y1, x2, y2 = die_of(original)
    damaged = move_pin(original, "sc_valid", x2 - 42, y2 - 2000)
    assert_fails("partition", original, damaged, "pin sides")


def test_core_too_small():
    original = partition_text()
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*$", original, re.M)
    half = sorted(int(y) for y in rows)[len(rows) // 2]
    damaged = "\n".join(line for line in original.split("\n")
                        if not (line.startswith("ROW ") and int(line.split()[4]) > half))
    assert_fails("partition", original, damaged, "utilization")


def test_cells_too_few():
    # The placed layout stands below the routed band, so the core is first cut
    # down by rows to bring it into the band, and a third of its cells are
    # then taken out.
    lines = partition_text().split("\n")
    code, items, output = run("partition", "\n".join(lines), routed=True)
    utilization = float(items["utilization"][1].split()[0])
    rows = sorted((int(line.split()[4]), index) for index, line in enumerate(lines) if line.startswith("ROW "))
    cut = int(len(rows) * (1 - utilization / 52.0)) + 1
    dropped = {index for _, index in rows[len(rows) - cut:]}
    original = [line for index, line in enumerate(lines) if index not in dropped]
    start = next(index for index, line in enumerate(original) if line.startswith("COMPONENTS"))
    end = next(index for index, line in enumerate(original) if line.startswith("END COMPONENTS"))
    kept = [line for index, line in enumerate(original[start + 1:end])
            if "spare" in line or "FIXED" in line or index % 3]
    damaged = original[:start + 1] + kept + original[end:]
    code, items, output = run("partition", "\n".join(original), routed=True)
    assert items.get("utilization", ("",))[0] == "PASS", f"utilization does not pass on the cut core:\n{output}"
    code, items, output = run("partition", "\n".join(damaged), routed=True)
    assert code != 0 and items.get("utilization", ("",))[0] == "FAIL", f"utilization did not fail:\n{output}"


def test_routing_layer_setting():
    original = partition_text()
    settings = ["CORE_UTILIZATION=52", "MIN_ROUTING_LAYER=M2", "MAX_ROUTING_LAYER=M6", "PARTITION_FLOORPLAN_ARGS=",
                "OUTLINE=base"]
    assert_fails("partition", original, original, "routing layers", settings)


def test_flop_without_scan():
    original = partition_text()
    damaged = replace_once(r"^(\s*-\s+(?!spare_)\S+\s+)SDFHx1_ASAP7_75t_R(\s)", r"\g<1>DFFHQNx1_ASAP7_75t_R\g<2>",
                           original)
    assert_fails("partition", original, damaged, "scan flops")


def test_chain_broken():
    original = partition_text()
    damaged = replace_once(r"\(\s*\S+\s+SI\s*\)", "", original)
    assert_fails("partition", original, damaged, "scan chains")


def test_chains_not_stitched():
    original = partition_text()
    damaged = re.sub(r"\(\s*\S+\s+SI\s*\)", "", original)
    code, items, output = run("partition", damaged)
    assert code != 0 and items["scan chains"][0] == "FAIL", output
    assert "not stitched" in items["scan chains"][1], output


def test_partition_spare_out_of_reach():
    # The first group of the top grid row stands nearest the north-west corner
    columns, rows = (int(value) for value in PARTITION_SPARE_GRID.split())
    original = partition_text()
    x, y = component_origin(original, "spare_g00_nand0")
    damaged = move_component(original, f"spare_g{columns * (rows - 1):02d}_nand0", x, y + 540)
    assert_fails("partition", original, damaged, "spare reach")


def test_partition_spare_resized():
    original = partition_text()
    damaged = replace_once(r"^(\s*-\s+spare_g05_inv1\s+)INVx2_ASAP7_75t_R", r"\g<1>INVx1_ASAP7_75t_R", original)
    assert_fails("partition", original, damaged, "spare counts")


def test_spare_flop_clock_on_tie_net():
    original = partition_text()
    damaged = remove_connection(original, "spare_g07_flop0", "CLK")
    damaged = add_connection(damaged, "spare_g07_tie0_low", "spare_g07_flop0", "CLK")
    assert_fails("partition", original, damaged, "spare inputs")


def test_spare_settings_missing():
    settings = [setting for setting in PARTITION_SETTINGS if not setting.startswith("SPARE_REACH=")]
    code, items, output = run("partition", partition_text(), settings)
    assert code != 0, output
    for item in ("spare counts", "spare placement", "spare reach", "spare tie fanout", "spare inputs"):
        assert items[item][0] == "FAIL" and "SPARE_REACH" in items[item][1], output


def test_unreadable_inputs():
    code, items, output = run("partition", "VERSION 5.8 ;\nDESIGN acq_subcarrier ;\n")
    assert code == 2 and items["read"][0] == "FAIL", output
    truncated = partition_text()
    truncated = truncated[:truncated.index("END COMPONENTS")]
    code, items, output = run("partition", truncated)
    assert code == 2, output
    result = subprocess.run([sys.executable, CHECK, "--level", "top", "--def", os.path.join(SCRATCH, "absent.def"),
                             "--partition-def", PARTITION_DEF], capture_output=True, text=True)
    assert result.returncode != 0 and "FAIL" in result.stdout, result.stdout


def widened(text, area):
    """The layout with its die widened east until it holds just over area um2."""
    x1, y1, x2, y2 = die_of(text)
    width = area * 1000 * 1000 // (y2 - y1) + 1
    return replace_once(r"^DIEAREA[^;]*;", f"DIEAREA ( {x1} {y1} ) ( {x1 + width} {y2} ) ;", text)


def test_partition_die_too_large():
    original = partition_text()
    assert_fails("partition", original, widened(original, goal(LIMITS["partition"], "die_area_um2")), "die area")


# ==============================================================================
# Top level
# ==============================================================================

# Input pins of the spare cells by function, whatever their drive
SPARE_INPUTS = {"INV": "A", "BUF": "A", "NAND2": "A B", "NOR2": "A B", "AOI22": "A1 A2 B1 B2", "OAI22": "A1 A2 B1 B2",
                "AO22": "A1 A2 B1 B2", "XOR2": "A B", "XNOR2": "A B", "SDFH": "D SE SI", "TIELO": ""}


def spare_inputs(master):
    function = re.sub(r"x[\dp]+_ASAP7_75t_\w+$", "", master)
    assert function in SPARE_INPUTS, f"the test knows no input pins of {master}"
    return SPARE_INPUTS[function].split()


def spare_groups(sites):
    """Spare groups at the given centres (dbu), as the flow builds them.

    Each group stands in rows of eight cells, its inputs shared out over its
    tie cells in turn, and its flops are clocked from core_clk.
    """
    components = []
    nets = []
    clocks = []
    for group, (centre_x, centre_y) in enumerate(sites):
        prefix = f"spare_g{group:02d}"
        cells = []
        for entry in SPARE_GROUP.split():
            kind, master, count = entry.split(":")
            cells += [(f"{prefix}_{kind}{index}", master) for index in range(int(count))]
        cells += [(f"{prefix}_tie{index}", SPARE_TIE_CELL) for index in range(SPARE_TIES)]
        for position, (name, master) in enumerate(cells):
            row, column = divmod(position, 8)
            components.append(f"- {name} {master} + PLACED ( {centre_x - 5600 + 1400 * column} "
                              f"{centre_y - 270 + 270 * row} ) {'FS' if row % 2 else 'N'} ;")
        loads = [[] for _ in range(SPARE_TIES)]
        inputs = [(name, pin) for name, master in cells for pin in spare_inputs(master)]
        for index, (name, pin) in enumerate(inputs):
            loads[index % SPARE_TIES].append(f"( {name} {pin} )")
        for index in range(SPARE_TIES):
            nets.append(f"- {prefix}_tie{index}_low ( {prefix}_tie{index} L ) {' '.join(loads[index])} + USE SIGNAL ;")
        clocks += [f"( {name} CLK )" for name, master in cells if master.startswith("SDF")]
    return components, nets, clocks


def built_top(spare_grid=None, spare_regions=None):
    """A top-level layout in the plan's floorplan, used until the top is placed.

    It holds the eight partitions, the PLL, a few spine scan flops on the
    spine chains, a little status logic on input ports, a buffer for each of
    the core and register port clocks, spare groups on the grid and at the
    regions given (the flow's by default), and a sample of the ports of
    every group.
    """
    x1, y1, x2, y2 = die_of(partition_text())
    width, height = x2 - x1, y2 - y1
    channel, west, north, spine, edge = 8100, 8100, 5130, 45630, 270
    pll_width, pll_height, halo = 20000, 18000, 4000
    core_width = west + 8 * width + 8 * channel + spine
    core_height = height + north
    die = (core_width + 2 * edge, core_height + 2 * edge)
    slots = [edge + west + index * (width + channel) for index in range(4)]
    spine_x = edge + west + 4 * (width + channel)
    slots += [spine_x + spine + channel + index * (width + channel) for index in range(4)]
    axis = spine_x + spine // 2
    pll_x = axis - pll_width // 2
    pll_y = edge + core_height - halo - pll_height

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN furling_acq ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    sites = core_width // 54
    lines.append(f"ROW ROW_0 asap7sc7p5t {edge} {edge} FS DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"ROW ROW_1 asap7sc7p5t {edge} {edge + core_height - 270} N DO {sites} BY 1 STEP 54 0 ;")

    components = []
    for index, x in enumerate(slots):
        orient = "N" if index < 4 else "FN"
        components.append(f"- u_sc{index} acq_subcarrier + FIXED ( {x} {edge} ) {orient} ;")
    components.append(f"- u_pll deskew_pll + FIXED ( {pll_x} {pll_y} ) N ;")
    spine_flops = []
    for chain in range(4):
        for link in range(3):
            name = f"u_spine.flop_{chain}_{link}"
            spine_flops.append(name)
            components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED "
                              f"( {spine_x + 10000 + 2000 * link} {edge + 10000 + 2160 * chain} ) N ;")
    logic = [("u_spine.u_clock.clkbuf_core", "BUFx6f_ASAP7_75t_R"),
             ("u_spine.u_clock.clkbuf_register_port", "BUFx6f_ASAP7_75t_R"),
             ("u_spine.u_regs.u_sync.sync_stage1", "DFFASRHQNx1_ASAP7_75t_R"),
             ("u_spine.u_regs.status_gate", "NAND2x1_ASAP7_75t_R"),
             ("u_spine.u_regs.status_idle", "NOR2x1_ASAP7_75t_R"),
             ("u_spine.u_regs.status_sum", "AOI22x1_ASAP7_75t_R"),
             ("u_spine.u_regs.status_copy", "BUFx2_ASAP7_75t_R"),
             ("u_spine.u_regs.status_clear", "INVx1_ASAP7_75t_R")]
    for index, (name, master) in enumerate(logic):
        components.append(f"- {name} {master} + PLACED ( {spine_x + 10000 + 2000 * index} {edge + 30240} ) N ;")

    # Spares on the grid over the spine and at the spine flops, each held
    # below the PLL's halo as the flow does
    columns, rows = (int(value) for value in (spare_grid or TOP_SPARE_GRID).split())
    regions = len((spare_regions or TOP_SPARE_REGIONS).split())
    halo_bottom = pll_y - halo
    sites = []
    for row in range(rows):
        for column in range(columns):
            centre_x = spine_x + spine * (2 * column + 1) // (2 * columns)
            centre_y = edge + core_height * (2 * row + 1) // (2 * rows) // 270 * 270
            if centre_y + 1080 > halo_bottom:
                centre_y = (halo_bottom - 1620 - edge) // 270 * 270 + edge
            sites.append((centre_x, centre_y))
    sites += [(spine_x + 12000 + 13000 * (index % 3), edge + 16200 + 10800 * index) for index in range(regions)]
    spare_components, spare_nets, spare_clocks = spare_groups(sites)
    components += spare_components
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + component for component in components]
    lines.append("END COMPONENTS")

    pins = []

    def pin(name, direction, layer, x, y):
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT "
                    f"+ LAYER {layer} ( -12 -42 ) ( 12 42 ) + FIXED ( {x} {y} ) N ;")

    for index, x in enumerate(slots):
        for offset, suffix in enumerate(("data[0]", "data[127]", "valid", "sof")):
            pin(f"north_sc{index}_{suffix}", "INPUT", "M5", x + 20000 + 1000 * offset, die[1] - 42)
    for index, x in enumerate(slots):
        clock_x = x + width + channel // 2 if index < 4 else x - channel // 2
        pin(f"north_sc{index}_clk_out", "OUTPUT", "M5", clock_x, die[1] - 42)
    pin("ref_clk", "INPUT", "M5", axis, die[1] - 42)
    for offset, name in enumerate(("south_valid", "south_status[0]", "south_deskew[191]")):
        pin(name, "OUTPUT", "M5", spine_x + 2000 + 1000 * offset, 42)
    west_names = ["reg_clk", "reg_ack", "scan_en", "core_rst_n", "pll_bypass"]
    west_names += [f"scan_in[{chain}]" for chain in range(36)] + [f"scan_out[{chain}]" for chain in range(36)]
    for offset, name in enumerate(west_names):
        pin(name, "OUTPUT" if name.startswith(("scan_out", "reg_ack")) else "INPUT", "M4", 42, 2000 + 1000 * offset)
    lines.append(f"PINS {len(pins)} ;")
    lines += ["    " + item for item in pins]
    lines.append("END PINS")

    nets = []
    for chain in range(32):
        partition, inner = divmod(chain, 4)
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( u_sc{partition} scan_in[{inner}] ) + USE SIGNAL ;")
        nets.append(f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( u_sc{partition} scan_out[{inner}] ) "
                    "+ USE SIGNAL ;")
    for chain in range(4):
        port = 32 + chain
        previous = f"( PIN scan_in[{port}] )"
        previous_name = f"scan_in[{port}]"
        for link in range(3):
            flop = f"u_spine.flop_{chain}_{link}"
            nets.append(f"- {previous_name} {previous} ( {flop} SI ) + USE SIGNAL ;")
            previous = f"( {flop} QN )"
            previous_name = f"{flop}_qn"
        nets.append(f"- scan_out[{port}] ( PIN scan_out[{port}] ) {previous} + USE SIGNAL ;")
    nets += spare_nets
    register_clocks = " ".join(f"( {flop} CLK )" for flop in spine_flops)
    nets.append("- ref_clk ( PIN ref_clk ) ( u_spine.u_clock.clkbuf_core A ) + USE CLOCK ;")
    nets.append(f"- core_clk ( u_spine.u_clock.clkbuf_core Y ) {register_clocks} {' '.join(spare_clocks)} + USE CLOCK ;")
    nets.append("- reg_clk ( PIN reg_clk ) ( u_spine.u_clock.clkbuf_register_port A ) + USE CLOCK ;")
    nets.append("- reg_clk_leaf ( u_spine.u_clock.clkbuf_register_port Y ) ( u_spine.u_regs.u_sync.sync_stage1 CLK ) "
                "+ USE CLOCK ;")
    status = "u_spine.u_regs.status"
    nets.append(f"- pll_bypass ( PIN pll_bypass ) ( {status}_gate A ) ( {status}_copy A ) ( {status}_sum A1 ) ;")
    nets.append(f"- core_rst_n ( PIN core_rst_n ) ( {status}_gate B ) ( {status}_idle A ) ( {status}_sum A2 ) ;")
    nets.append(f"- scan_en ( PIN scan_en ) ( {status}_clear A ) ( {status}_idle B ) ( {status}_sum B1 ) "
                f"( {status}_sum B2 ) ;")
    for chain, cell in enumerate(("gate", "idle", "sum", "copy")):
        nets.append(f"- {status}_{cell}_out ( {status}_{cell} Y ) ( u_spine.flop_{chain}_2 D ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines += ["    " + net for net in nets]
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


TOP_SOURCES = ["built"] + (["placed"] if os.path.exists(TOP_DEF) else [])


@pytest.fixture(params=TOP_SOURCES)
def top(request):
    if request.param == "placed":
        with open(TOP_DEF) as handle:
            return handle.read(), True
    return built_top(), False


def pll_origin(text):
    match = re.search(r"^\s*-\s+\S+\s+deskew_pll\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    assert match, "no deskew_pll in the top layout"
    return int(match.group(1)), int(match.group(2))


def test_built_top_passes():
    code, items, output = run("top", built_top())
    failed = [item for item, (status, _) in items.items() if status == "FAIL"]
    assert code == 0 and not failed, f"the built top fails {failed}:\n{output}"


def test_partition_not_mirrored(top):
    original, placed = top
    damaged = replace_once(r"(^\s*-\s+u_sc5\s+acq_subcarrier\s+\+\s+(?:FIXED|PLACED)\s+\([^)]*\)\s+)FN", r"\g<1>N",
                           original)
    assert_fails("top", original, damaged, "partition orientation", placed=placed)


def test_partition_off_axis(top):
    original, placed = top
    damaged = replace_once(r"(^\s*-\s+u_sc6\s+acq_subcarrier\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)",
                           lambda match: f"{match.group(1)}{int(match.group(2)) + 540}", original)
    assert_fails("top", original, damaged, "mirror symmetry", placed=placed)


def test_cell_in_pll_halo(top):
    original, placed = top
    x, y = pll_origin(original)
    damaged = replace_once(r"(^\s*-\s+\S+\s+\S+\s+\+\s+)PLACED\s+\([^)]*\)",
                           rf"\g<1>PLACED ( {x + 2000} {y - 2160} )", original)
    assert_fails("top", original, damaged, "PLL halo", placed=placed)


def test_input_port_on_west_edge(top):
    original, placed = top
    damaged = move_pin(original, "north_sc2_valid", 42, 20000)
    assert_fails("top", original, damaged, "port sides", placed=placed)


def test_forwarded_clock_over_its_partition(top):
    original, placed = top
    data_pin = re.search(r"-\s+north_sc5_data\[0\]\s+\+\s+NET[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)",
                         original, re.S)
    assert data_pin, "no north_sc5_data[0] pin"
    damaged = move_pin(original, "north_sc5_clk_out", data_pin.group(1), data_pin.group(2))
    assert_fails("top", original, damaged, "port sides", placed=placed)


def test_result_port_off_spine(top):
    original, placed = top
    damaged = move_pin(original, "south_valid", 30000, 42)
    assert_fails("top", original, damaged, "port sides", placed=placed)


def test_top_signal_on_power_layer(top):
    original, placed = top
    settings = TOP_SETTINGS[:1] + ["MAX_ROUTING_LAYER=M9"] + TOP_SETTINGS[2:]
    assert_fails("top", original, original, "routing layers", settings, placed=placed)


def route_first_net(text, route):
    """The first signal net of the NETS section with one routed statement added."""
    start = text.index("\nNETS ")
    match = re.compile(r"^(\s*-\s+\S+\s+\([^;]*?)\s*;", re.M | re.S).search(text, start)
    assert match, "no net to route"
    return text[:match.end(1)] + f"\n  + ROUTED {route}" + text[match.end(1):]


def test_top_signal_wire_on_m1(top):
    original, placed = top
    landed = route_first_net(original, "M1 ( 10000 10000 ) VIA12_1C_H")
    damaged = route_first_net(original, "M1 ( 10000 10000 ) ( 12000 10000 )")
    assert_fails("top", landed, damaged, "routing layers", placed=placed)


def test_top_die_too_large(top):
    original, placed = top
    assert_fails("top", original, widened(original, goal(LIMITS["top"], "die_area_um2")), "die area", placed=placed)


def test_base_aspect_reported(top):
    original, _ = top
    code, items, output = run("top", original)
    assert items["aspect ratio"][0] == "INFO" and "not met" not in items["aspect ratio"][1], output
    assert "die height" not in items, f"the base outline has no height limit:\n{output}"


def test_top_chain_broken(top):
    original, placed = top
    damaged = replace_once(r"\(\s*u_sc3\s+scan_in\[2\]\s*\)", "", original)
    assert_fails("top", original, damaged, "scan chains", placed=placed)



# ==============================================================================
# Spare cells at the top
# ==============================================================================

def test_spare_removed(top):
    original, placed = top
    damaged = remove_component(original, "spare_g03_nand0")
    assert_fails("top", original, damaged, "spare counts", placed=placed)


def test_spare_tie_overloaded(top):
    original, placed = top
    damaged = original
    for instance, pin in net_loads(original, "spare_g04_tie1_low"):
        if instance != "spare_g04_tie1":
            damaged = remove_connection(damaged, instance, pin)
            damaged = add_connection(damaged, "spare_g04_tie0_low", instance, pin)
    assert_fails("top", original, damaged, "spare tie fanout", placed=placed)


def test_spare_tie_reaches_logic(top):
    original, placed = top
    register = re.search(r"^\s*-\s+(u_spine\S+)\s+SDFH", original, re.M).group(1)
    damaged = add_connection(original, "spare_g02_tie3_low", register, "SE")
    assert_fails("top", original, damaged, "spare tie fanout", placed=placed)


def test_spare_input_floating(top):
    original, placed = top
    damaged = remove_connection(original, "spare_g01_xor0", "B")
    assert_fails("top", original, damaged, "spare inputs", placed=placed)


def test_top_spare_out_of_reach():
    # Two grid groups and one more reach about 60 um of the spine, so the
    # north group's nand moved south leaves the north end beyond 65 um.
    settings = [setting for setting in TOP_SETTINGS if not setting.startswith(("SPARE_GRID=", "SPARE_REGIONS=",
                                                                                  "SPARE_REACH="))]
    settings += ["SPARE_GRID=1 2", "SPARE_REGIONS=u_spine.flop", "SPARE_REACH=65"]
    original = built_top("1 2", "u_spine.flop")
    x, y = component_origin(original, "spare_g00_nand0")
    damaged = move_component(original, "spare_g01_nand0", x, y + 540)
    assert_fails("top", original, damaged, "spare reach", settings=settings)


def test_spare_flop_on_chain():
    original = built_top()
    damaged = remove_connection(original, "spare_g00_flop0", "SI")
    damaged = replace_once(r"\(\s*PIN scan_in\[32\]\s*\)\s*\(\s*u_spine.flop_0_0 SI\s*\)",
                           "( PIN scan_in[32] ) ( spare_g00_flop0 SI )", damaged)
    damaged = damaged.replace("END NETS", "- spare_chain ( spare_g00_flop0 QN ) ( u_spine.flop_0_0 SI ) ;\nEND NETS")
    code, items, output = run("top", damaged)
    assert code != 0 and items["scan chains"][0] == "FAIL", output
    assert "spare flops on a chain" in items["scan chains"][1], output



# ==============================================================================
# Spares taken by a metal-only ECO of the top
# ==============================================================================

# Pins that are inputs of every combinational cell that has them
BASE_INPUTS = ("A", "B", "A1", "A2", "B1", "B2")


def input_ports(text):
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    return set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+INPUT\b", text[start:end], re.M))


def base_loads(text, count):
    """Inputs of base cells on signal nets driven by a base cell or an input port, at most three a net.

    Buffers and inverters are left out, since the scan chains pass through
    them.
    """
    ports = input_ports(text)
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")],
                              re.M))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = []
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))+)\s*(?:\+\s*USE\s+(\S+))?", text[start:end],
                             re.M):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        if match.group(3) not in (None, "SIGNAL") or any(instance.startswith("spare_") for instance, _ in connections):
            continue
        driven = any((instance == "PIN" and pin in ports) or (instance != "PIN" and pin in ("Y", "QN"))
                     for instance, pin in connections)
        if not driven:
            continue
        inputs = [(instance, pin) for instance, pin in connections
                  if pin in BASE_INPUTS and not re.match(r"(BUF|INV|HB|acq_subcarrier)", masters.get(instance, "BUF"))]
        found += [(match.group(1), instance, pin) for instance, pin in inputs[:3]]
        if len(found) >= count:
            return found[:count]
    raise AssertionError(f"only {len(found)} base-cell inputs found on driven nets")


def rewire(text, instance, pin, net):
    return add_connection(remove_connection(text, instance, pin), net, instance, pin)


def drive(text, instance, pin, load):
    """A new net from a spare's output to a load taken off its own net."""
    text = remove_connection(text, load[0], load[1])
    net = f"- eco_{instance}_{pin.lower()} ( {instance} {pin} ) ( {load[0]} {load[1]} ) + USE SIGNAL ;"
    return text.replace("\nEND NETS", f"\n    {net}\nEND NETS", 1)


def free(text, load, tie):
    """A base-cell input cut from its net and held by a spare tie."""
    return add_connection(remove_connection(text, load[0], load[1]), tie, load[0], load[1])


@functools.lru_cache(maxsize=None)
def eco_top_of(source):
    """A top with three spares taken as the ECO takes them.

    The group of the register block gives a nand, whose B stays tied, and
    the flop behind it, whose SE and SI stay tied. A grid group gives a
    buffer. Seven base-cell inputs on driven nets are returned with it.
    """
    if source == "routed":
        with open(ROUTED_TOP_DEF) as handle:
            text = handle.read()
    else:
        text = built_top()
    loads = base_loads(text, 7)
    text = rewire(text, "spare_g11_nand0", "A", loads[0][0])
    text = drive(text, "spare_g11_nand0", "Y", loads[1][1:])
    text = rewire(text, "spare_g11_flop0", "D", "eco_spare_g11_nand0_y")
    text = drive(text, "spare_g11_flop0", "QN", loads[4][1:])
    text = rewire(text, "spare_g04_buf0", "A", loads[2][0])
    text = drive(text, "spare_g04_buf0", "Y", loads[3][1:])
    return text, tuple(load[1:] for load in loads)


ECO_SOURCES = ["built"] + (["routed"] if os.path.exists(ROUTED_TOP_DEF) else [])
ECO_ITEMS = ("spare counts", "spare placement", "spare reach", "spare tie fanout", "spare inputs", "used spares")


@pytest.fixture(params=ECO_SOURCES)
def eco_top(request):
    return eco_top_of(request.param)


def assert_item(text, item, status, used, mention=""):
    code, items, output = run("top", text, used=used)
    assert items.get(item, ("",))[0] == status, f"{item} is not {status} with {used}:\n{output}"
    assert mention in items[item][1], f"{item} does not name {mention}:\n{output}"
    assert status == "PASS" or code != 0, f"exit 0 with {item} failed:\n{output}"
    return code, items, output


def test_used_spare_on_signal_net(eco_top):
    text, _ = eco_top
    code, items, output = run("top", text, used="spares_used.txt")
    failed = [item for item, (status, _) in items.items() if status == "FAIL"]
    assert code == 0 and not failed, f"the ECO's top fails {failed}:\n{output}"
    assert all(item in items for item in ECO_ITEMS), output
    assert "used buf 1, nand 1, flop 1" in items["spare counts"][1], output
    assert "3 spares in 2 groups" in items["used spares"][1], output


def test_used_spare_not_listed(eco_top):
    text, _ = eco_top
    assert_item(text, "spare inputs", "FAIL", "spares_used_short.txt", "spare_g11_nand0/A on ")
    code, items, output = run("top", text)
    assert code != 0 and items["spare inputs"][0] == "FAIL", output


def test_used_spare_input_floating(eco_top):
    text, _ = eco_top
    damaged = remove_connection(text, "spare_g11_nand0", "B")
    assert_item(damaged, "spare inputs", "FAIL", "spares_used.txt", "spare_g11_nand0/B floating")


def test_used_spare_input_undriven(eco_top):
    text, loads = eco_top
    damaged = remove_connection(remove_connection(text, "spare_g11_nand0", "B"), *loads[5])
    net = f"- eco_cut ( spare_g11_nand0 B ) ( {loads[5][0]} {loads[5][1]} ) + USE SIGNAL ;"
    damaged = damaged.replace("\nEND NETS", f"\n    {net}\nEND NETS", 1)
    assert_item(damaged, "spare inputs", "FAIL", "spares_used.txt", "spare_g11_nand0/B on eco_cut, which has no driver")


def test_used_name_not_spare(eco_top):
    text, _ = eco_top
    code, items, output = assert_item(text, "used spares", "FAIL", "spares_used_wrong.txt", "spare_g11_nand1 is not")
    assert "spare_g11_tie0 is not a spare gate" in items["used spares"][1], output
    assert items["spare inputs"][0] == "PASS", output


def test_used_spare_idle(eco_top):
    text, _ = eco_top
    assert_item(text, "used spares", "FAIL", "spares_used_idle.txt", "spare_g11_xor0 is not used")


def tie_loads(text, tie):
    return [load for load in net_loads(text, f"{tie}_low") if load[0] != tie]


def test_freed_input_on_spare_tie(eco_top):
    text, loads = eco_top
    tie = min((f"spare_g11_tie{index}" for index in range(SPARE_TIES)), key=lambda name: len(tie_loads(text, name)))
    assert len(tie_loads(text, tie)) < int(flow_setting("SPARE_TIE_FANOUT")), "no tie of the group has room"
    damaged = free(text, loads[5], f"{tie}_low")
    code, items, output = assert_item(damaged, "spare tie fanout", "PASS", "spares_used.txt", f"{loads[5][0]}/")
    assert code == 0, output
    code, items, output = run("top", damaged)
    assert items["spare tie fanout"][0] == "FAIL", f"a base-cell input on a spare tie passes without a list:\n{output}"


def test_freed_inputs_beyond_fanout(eco_top):
    text, loads = eco_top
    fanout = int(flow_setting("SPARE_TIE_FANOUT"))
    tie = "spare_g02_tie0"
    extra = fanout + 1 - len(tie_loads(text, tie))
    assert 0 < extra <= 2, f"{tie} drives {len(tie_loads(text, tie))} inputs"
    damaged = text
    for load in loads[5:5 + extra]:
        damaged = free(damaged, load, f"{tie}_low")
    assert_item(damaged, "spare tie fanout", "FAIL", "spares_used.txt", f"{tie} drives {fanout + 1} pins")


def test_used_spare_leaves_reach():
    # As in the reach test above, the north group's nand alone covers the
    # north end within 65 um, so once it is used the nand kind is beyond it.
    settings = [setting for setting in TOP_SETTINGS if not setting.startswith(("SPARE_GRID=", "SPARE_REGIONS=",
                                                                                  "SPARE_REACH="))]
    settings += ["SPARE_GRID=1 2", "SPARE_REGIONS=u_spine.flop", "SPARE_REACH=65"]
    text = built_top("1 2", "u_spine.flop")
    code, items, output = run("top", text, settings)
    assert items["spare reach"][0] == "PASS", output
    code, items, output = run("top", text, settings, used="spares_used_north.txt")
    assert code != 0 and items["spare reach"][0] == "FAIL", output
    assert "nand" in items["spare reach"][1].split(":")[1] and "(2 of 3 free)" in items["spare reach"][1], output


def test_used_flop_off_register_tree():
    # The built top's register port clock has a tree of its own
    text, _ = eco_top_of("built")
    damaged = rewire(text, "spare_g11_flop0", "CLK", "reg_clk_leaf")
    assert_item(damaged, "spare inputs", "FAIL", "spares_used.txt", "spare_g11_flop0/CLK on reg_clk_leaf, below reg_clk")



# ==============================================================================
# Outline B
# ==============================================================================

def b_text(path):
    assert os.path.exists(path), f"{path} is missing, place outline B first (make OUTLINE=b place place-top)"
    with open(path) as handle:
        return handle.read()


def run_b(level, text, settings=None, limits=None):
    default = B_PARTITION_SETTINGS if level == "partition" else B_TOP_SETTINGS
    return run(level, text, settings or default, partition=B_PARTITION_DEF if level == "top" else None,
               limits=B_LIMITS[level] if limits is None else limits)


def assert_b_fails(level, damaged, item):
    """The item passes on B's placed layout and fails on the damaged copy."""
    path = B_PARTITION_DEF if level == "partition" else B_TOP_DEF
    code, items, output = run_b(level, b_text(path))
    assert items.get(item, ("",))[0] == "PASS", f"{item} does not pass on {path}:\n{output}"
    code, items, output = run_b(level, damaged)
    assert code != 0, f"exit 0 on a damaged {level} of outline B:\n{output}"
    assert items.get(item, ("",))[0] == "FAIL", f"{item} did not fail:\n{output}"
    return output


def register_files(text):
    """Register file origins by name, as columns from the west, each from the north."""
    found = re.findall(r"^\s*-\s+(\S+)\s+fakeregfile_64x64\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                       text, re.M)
    origins = {name: (int(x), int(y)) for name, x, y in found}
    columns = {}
    for name, (x, y) in origins.items():
        columns.setdefault(x, []).append(name)
    return origins, [sorted(columns[x], key=lambda name: -origins[name][1]) for x in sorted(columns)]


def test_b_partition_passes():
    code, items, output = run_b("partition", b_text(B_PARTITION_DEF))
    failed = [item for item, (status, _) in items.items() if status == "FAIL"]
    assert code == 0 and not failed, f"B's placed partition fails {failed}:\n{output}"
    assert "register file columns" in items and "register file column" not in items, output


def test_b_top_passes():
    code, items, output = run_b("top", b_text(B_TOP_DEF))
    failed = [item for item, (status, _) in items.items() if status == "FAIL"]
    assert code == 0 and not failed, f"B's placed top fails {failed}:\n{output}"
    assert items["die height"][0] == "PASS" and items["die area"][0] == "PASS", output
    assert all(B_LIMITS["top"][0] in items[item][1] for item in ("die height", "die area")), output
    status, text = items["aspect ratio"]
    assert status == "INFO" and "not met by outline B" in text, output


def test_b_channel_too_narrow():
    # One site west leaves the channel a site below the least width
    original = b_text(B_PARTITION_DEF)
    origins, columns = register_files(original)
    assert len(columns) == 2, f"B's register files stand in {len(columns)} columns"
    damaged = original
    for name in columns[1]:
        damaged = move_component(damaged, name, origins[name][0] - 54, origins[name][1])
    output = assert_b_fails("partition", damaged, "register file columns")
    assert "channel 8.542 um" in output, output


def test_b_delay_line_swapped():
    original = b_text(B_PARTITION_DEF)
    origins, columns = register_files(original)
    north, south = columns[1]
    assert "delay" in north and "delay" not in south, columns
    damaged = move_component(original, north, *origins[south])
    damaged = move_component(damaged, south, *origins[north])
    assert_b_fails("partition", damaged, "register file columns")


def test_b_one_column():
    # The inner column stacked into the outer one, delay lines north as in the
    # base, which the item of one column accepts
    original = b_text(B_PARTITION_DEF)
    origins, columns = register_files(original)
    (outer_north, outer_south), (inner_north, inner_south) = columns
    x = origins[outer_north][0]
    step = 28290
    damaged = move_component(original, inner_north, x, origins[outer_north][1] - step)
    damaged = move_component(damaged, inner_south, x, origins[outer_south][1] + step)
    assert_b_fails("partition", damaged, "register file columns")
    single = [setting for setting in B_PARTITION_SETTINGS if not setting.startswith("PARTITION_FLOORPLAN_ARGS=")]
    code, items, output = run_b("partition", damaged, single + ["PARTITION_FLOORPLAN_ARGS=--columns 1"])
    assert items["register file column"][0] == "PASS", output


def test_b_top_too_high():
    original = b_text(B_TOP_DEF)
    x1, y1, x2, y2 = die_of(original)
    limit = round(goal(B_LIMITS["top"], "die_height_um") * 1000)
    damaged = replace_once(r"^DIEAREA[^;]*;", f"DIEAREA ( {x1} {y1} ) ( {x2} {y1 + limit + 1} ) ;", original)
    assert_b_fails("top", damaged, "die height")


@pytest.mark.parametrize("level", ["partition", "top"])
@pytest.mark.parametrize("outline", [None, "c", ""])
def test_outline_missing_or_unknown(level, outline):
    text = b_text(B_PARTITION_DEF if level == "partition" else B_TOP_DEF)
    default = B_PARTITION_SETTINGS if level == "partition" else B_TOP_SETTINGS
    settings = [setting for setting in default if not setting.startswith("OUTLINE=")]
    if outline is not None:
        settings.append(f"OUTLINE={outline}")
    code, items, output = run_b(level, text, settings)
    assert code == 2 and items["read"][0] == "FAIL" and "OUTLINE" in items["read"][1], output


# ==============================================================================
# Die goals and floorplan options
# ==============================================================================

def layout(outline, level):
    if outline == "b":
        return b_text(B_PARTITION_DEF if level == "partition" else B_TOP_DEF)
    if level == "partition":
        return partition_text()
    if not os.path.exists(TOP_DEF):
        return built_top()
    with open(TOP_DEF) as handle:
        return handle.read()


def run_outline(outline, level, text, settings=None, limits=None):
    if outline == "b":
        return run_b(level, text, settings, limits)
    return run(level, text, settings, limits=limits)


# The last limits file of the level is replaced by a copy with one goal
# lowered below the layout's figure, so the base's other configuration still
# gives the plan's figure.
@pytest.mark.parametrize("outline, level, figure, value, item", [
    ("base", "partition", "die_area_um2", "11600", "die area"),
    ("base", "top", "die_area_um2", "110000", "die area"),
    ("b", "partition", "die_area_um2", "11600", "die area"),
    ("b", "top", "die_area_um2", "110000", "die area"),
    ("b", "top", "die_height_um", "119.5", "die height"),
])
def test_goal_lowered(outline, level, figure, value, item):
    text = layout(outline, level)
    files = (B_LIMITS if outline == "b" else LIMITS)[level]
    code, items, output = run_outline(outline, level, text)
    assert items.get(item, ("",))[0] == "PASS", f"{item} does not pass with the locked limits:\n{output}"
    lowered = changed_limits(files[-1], goal_max(figure), rf"\g<1>max = {value}", f"{outline}_{level}_{figure}")
    code, items, output = run_outline(outline, level, text, limits=files[:-1] + (lowered,))
    assert code != 0 and items.get(item, ("",))[0] == "FAIL", f"{item} did not fail at {value}:\n{output}"
    assert f"(limit {float(value):,.10g} " in items[item][1] and lowered in items[item][1], output


@pytest.mark.parametrize("level, damage", [
    ("partition", "none given"),
    ("partition", "absent"),
    ("partition", "no area goal"),
    ("top", "no height goal"),
    ("top", "max as text"),
    ("top", "min alone"),
    ("top", "goal twice"),
    ("top", "not TOML"),
])
def test_b_limits_unreadable(level, damage):
    locked = B_LIMITS[level][0]
    figure = "die_area_um2" if level == "partition" else "die_height_um"
    if damage == "none given":
        limits = ()
    elif damage == "absent":
        limits = (os.path.join(SCRATCH, "absent", os.path.basename(locked)),)
    elif damage in ("no area goal", "no height goal"):
        limits = (changed_limits(locked, rf'^\[\[goal\]\]\s*\nfigure\s*=\s*"{figure}"[^\n]*\nmax[^\n]*\n?', "",
                                 damage.replace(" ", "_")),)
    elif damage == "max as text":
        limits = (changed_limits(locked, goal_max(figure), r'\g<1>max = "120.0"', "max_as_text"),)
    elif damage == "min alone":
        limits = (changed_limits(locked, goal_max(figure), r"\g<1>min = 100.0", "min_alone"),)
    elif damage == "goal twice":
        limits = (changed_limits(locked, r"\Z", f'\n[[goal]]\nfigure = "{figure}"\nmax = 121.0\n', "goal_twice"),)
    else:
        limits = (changed_limits(locked, goal_max(figure), r"\g<1>max = 120.0 um", "not_toml"),)
    code, items, output = run_b(level, b_text(B_PARTITION_DEF if level == "partition" else B_TOP_DEF), limits=limits)
    assert code == 2 and items["read"][0] == "FAIL", output
    assert damage == "none given" or limits[0] in items["read"][1], output


@pytest.mark.parametrize("options", ["", "--columns 1"])
def test_b_columns_setting_one(options):
    # B's two columns against a setting of one column
    settings = [setting for setting in B_PARTITION_SETTINGS if not setting.startswith("PARTITION_FLOORPLAN_ARGS=")]
    settings.append(f"PARTITION_FLOORPLAN_ARGS={options}")
    code, items, output = run_b("partition", b_text(B_PARTITION_DEF), settings)
    assert code != 0 and items["register file column"][0] == "FAIL", output
    assert "not in one column" in items["register file column"][1], output
    assert "register file columns" not in items, output


def test_b_channel_share_setting():
    # B's floorplan takes the default share of one half, and a smaller share
    # asks for a wider channel than B's
    assert "--channel-share" not in flow_setting("B_PARTITION_FLOORPLAN_ARGS")
    code, items, output = run_b("partition", b_text(B_PARTITION_DEF))
    least = re.search(r"(\d+\.\d+) um before the site grid", items["register file columns"][1])
    assert items["register file columns"][0] == "PASS" and least, output
    settings = [setting for setting in B_PARTITION_SETTINGS if not setting.startswith("PARTITION_FLOORPLAN_ARGS=")]
    settings.append("PARTITION_FLOORPLAN_ARGS=--columns 2 --channel-share 0.4")
    code, items, output = run_b("partition", b_text(B_PARTITION_DEF), settings)
    assert code != 0 and items["register file columns"][0] == "FAIL", output
    required = re.search(r"below (\d+\.\d+) um", items["register file columns"][1])
    assert required and float(required.group(1)) >= float(least.group(1)) * 0.5 / 0.4, output


@pytest.mark.parametrize("options", [None, "--columns two", "--columns 3", "--columns 4", "--columns",
                                     "--pin-keepout 4", "--columns 2 --channel-share 0"])
def test_b_floorplan_options_unreadable(options):
    settings = [setting for setting in B_PARTITION_SETTINGS if not setting.startswith("PARTITION_FLOORPLAN_ARGS=")]
    if options is not None:
        settings.append(f"PARTITION_FLOORPLAN_ARGS={options}")
    code, items, output = run_b("partition", b_text(B_PARTITION_DEF), settings)
    assert code == 2 and items["read"][0] == "FAIL" and "PARTITION_FLOORPLAN_ARGS" in items["read"][1], output


# ==============================================================================
# Spare map of a top with used spares
# ==============================================================================

MAP = os.path.join(ROOT, "scripts", "spare_map.py")


def spare_map(text, used=None):
    """Exit code, output and rows of the spare map of a top."""
    path = os.path.join(SCRATCH, "map.def")
    with open(path, "w") as handle:
        handle.write(text)
    output = os.path.join(SCRATCH, "spares.csv")
    if os.path.exists(output):
        os.remove(output)
    command = [sys.executable, MAP, "--def", path, "--lef"] + lef_files() + ["--tie-cell", SPARE_TIE_CELL,
                                                                            "--output", output]
    if used:
        command += ["--used-spares", os.path.join(CASES, used)]
    result = subprocess.run(command, capture_output=True, text=True)
    rows = []
    if os.path.exists(output):
        with open(output) as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    return result.returncode, result.stdout + result.stderr, rows


def test_spare_map_marks_used(eco_top):
    text, loads = eco_top
    code, output, rows = spare_map(text, "spares_used.txt")
    assert code == 0, output
    used = {row["instance"]: row for row in rows if row["used"] == "yes"}
    assert sorted(used) == ["spare_g04_buf0", "spare_g11_flop0", "spare_g11_nand0"], output
    nets = dict(item.split(":") for item in used["spare_g11_nand0"]["pin_nets"].split())
    assert nets["Y"] == "eco_spare_g11_nand0_y" and nets["B"].startswith("spare_g11_tie"), used["spare_g11_nand0"]
    assert used["spare_g11_nand0"]["tied_inputs"] == "", used["spare_g11_nand0"]
    assert all(row["tied_inputs"] and not row["pin_nets"] for row in rows if row["used"] == "no"), output

    code, output, rows = spare_map(text)
    assert code != 0 and "spare_g11_nand0/A: not tied" in output, output


def test_spare_map_bad_list(eco_top):
    text, _ = eco_top
    code, output, _ = spare_map(text, "spares_used_wrong.txt")
    assert code != 0 and "spare_g11_nand1: listed as used, not a spare" in output, output
    code, output, _ = spare_map(remove_connection(text, "spare_g11_nand0", "B"), "spares_used.txt")
    assert code != 0 and "spare_g11_nand0/B: used and floating" in output, output


if __name__ == "__main__":
    sys.exit(pytest.main(["-q", "-p", "no:cacheprovider", __file__]))
