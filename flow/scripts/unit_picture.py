# Placement picture by unit, run by klayout -zz -r with -rd def_file, png_file
# and lef_files
import os
import re
import sys
from collections import Counter, defaultdict

import pya


def fail(message):
    # klayout returns 0 for sys.exit with a message, so the code is given.
    print(message, file=sys.stderr)
    sys.exit(1)


missing = [name for name in ("def_file", "png_file", "lef_files") if name not in globals()]
if missing:
    fail(f"unit_picture: no value for {', '.join(missing)}")

# Cell library
masters = {}
sites = {}
for lef_file in lef_files.split():
    try:
        lines = open(lef_file).read().splitlines()
    except OSError as error:
        fail(f"unit_picture: {error}")
    macro = None
    site = None
    pin = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and len(words) == 2:
            macro = None
            site = words[1]
        elif words[0] == "MACRO" and len(words) == 2:
            macro = {"class": "", "size": None, "pins": {}}
            masters[words[1]] = macro
            site = None
        elif words[0] == "SIZE" and site is not None:
            sites[site] = (float(words[1]), float(words[3]))
            site = None
        elif macro is None:
            continue
        elif words[0] == "CLASS":
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            macro["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None

# Design
try:
    def_text = open(def_file).read()
except OSError as error:
    fail(f"unit_picture: {error}")


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", def_text, re.M | re.S)
    if match is None:
        fail(f"unit_picture: {def_file} has no {name} section")
    return [entry.split() for entry in match.group(1).split(";") if entry.strip()]


def placement(words):
    status = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if not status:
        fail(f"unit_picture: {words[1]} is not placed")
    i = status[-1]
    return int(words[i + 2]) / def_dbu, int(words[i + 3]) / def_dbu, words[i + 5]


dbu_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
if dbu_match is None or die_match is None:
    fail(f"unit_picture: {def_file} has no UNITS or DIEAREA")
def_dbu = int(dbu_match.group(1))
die = pya.DBox(*(int(value) / def_dbu for value in die_match.groups()))

rows = []
row_sites = set()
for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", def_text, re.M):
    row_sites.add(match.group(1))
    x, y, columns, step = (int(value) for value in match.groups()[1:])
    rows.append((x / def_dbu, y / def_dbu, (x + columns * step) / def_dbu))
if not rows:
    fail(f"unit_picture: {def_file} has no rows")
if row_sites - set(sites):
    fail(f"unit_picture: site {' '.join(row_sites - set(sites))} is in none of the LEFs")
row_height = max(sites[site][1] for site in row_sites)
core = pya.DBox(min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[1] for row in rows) + row_height)

cells = {}
for words in section("COMPONENTS"):
    name, master = words[1], words[2]
    if master not in masters or masters[master]["size"] is None:
        fail(f"unit_picture: master {master} of {name} is in none of the LEFs")
    x, y, orient = placement(words)
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells[name] = {"master": master, "box": pya.DBox(x, y, x + width, y + height), "orient": orient}

pins = {}
for words in section("PINS"):
    if words[1] in ("VDD", "VSS"):
        continue
    x, y, _ = placement(words)
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
    pins[words[1].replace("\\", "")] = (x, y, direction)

blockages = []
for words in section("BLOCKAGES"):
    if words[1] == "PLACEMENT" and "RECT" in words:
        i = words.index("RECT")
        blockages.append(pya.DBox(*(int(words[j]) / def_dbu for j in (i + 2, i + 3, i + 6, i + 7))))

nets = []
for words in section("NETS"):
    if "USE" in words and words[words.index("USE") + 1] != "SIGNAL":
        continue
    connections = []
    i = 2
    while i + 3 < len(words) and words[i] == "(":
        connections.append((words[i + 1], words[i + 2].replace("\\", "")))
        i += 4
    nets.append(connections)

# Units
# Flops take the name of the wire they drive, so a register on a wire of the
# top level belongs to the unit that drives that wire.
units = [
    ("receive", "receive and elastic buffer", "#f28e2b"),
    ("luma", "luma path", "#4e79a7"),
    ("chroma", "chroma path", "#17becf"),
    ("recon", "reconstruction", "#e15759"),
    ("transmit", "transmit lanes", "#e6c300"),
    ("tse", "table synthesis engine", "#59a14f"),
    ("ahb", "AHB slave and variables", "#b07aa1"),
    ("reset", "resets and clock muxes", "#ff9da7"),
]
others = [
    ("clock", "clock tree buffers and loads", "#000000"),
    ("hold", "hold buffers", "#7a4a1e"),
    ("repair", "repair buffers", "#8c8c8c"),
    ("fill", "fill, decap, tap", "#e6e6e6"),
    ("other", "other", "#ff00ff"),
]
unit_keys = [key for key, _, _ in units]

instance_units = {
    "u_rx": "receive", "u_eb": "receive", "u_luma": "luma", "u_chroma": "chroma",
    "u_recon": "recon", "u_tx": "transmit", "u_tse": "tse", "u_ahb": "ahb", "u_vars": "ahb",
    "u_rx_clock_mux": "reset", "u_hclk_mux": "reset",
}
wire_units = {
    "rx_word": "receive", "rx_word_valid": "receive", "eb_word": "receive", "eb_word_valid": "receive",
    "shadow_set": "ahb", "commit_req": "ahb", "commit_seq": "ahb",
    "committed_set": "ahb", "commit_ack": "ahb", "done_toggle": "ahb", "done_seq": "ahb",
    "late_flag": "ahb", "tables_valid": "ahb", "tse_start": "ahb", "bank_sel": "ahb",
    "active_valid": "ahb", "inj_a": "ahb", "inj_b": "ahb", "k_coef": "ahb", "m_coef": "ahb",
    "tse_busy": "tse", "tse_done": "tse",
    "luma_tse_ce": "tse", "luma_tse_we": "tse", "luma_tse_addr": "tse", "luma_tse_wdata": "tse",
    "chroma_tse_ce": "tse", "chroma_tse_we": "tse", "chroma_tse_addr": "tse", "chroma_tse_wdata": "tse",
    "luma_index": "luma", "chroma_u": "luma", "chroma_v": "luma", "luma_sync": "luma",
    "luma_valid": "luma", "luma_value": "luma",
    "chroma_u_scaled": "chroma", "chroma_v_scaled": "chroma",
    "red": "recon", "green": "recon", "blue": "recon", "out_sync": "recon", "out_valid": "recon",
    "hresetn_q": "reset", "rx_rst_in_pix": "reset", "pix_rst_in_rx": "reset",
    "h_rst_in_pix": "reset", "pix_rst_in_h": "reset",
}
for lane in range(3):
    for signal in ("data", "de", "hs", "vs"):
        wire_units[f"tx{lane}_{signal}"] = "transmit"

clock_pattern = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|clk_tx\d_|clk_rx_capture_buffer|clk_pix_test_repeater)")
hold_pattern = re.compile(r"^hold\d+$")
repair_pattern = re.compile(r"^(place|rebuffer|wire|load_slew|input|output|clone|split|max_length)\d+$|_input\d+$")
fill_pattern = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")
# Yosys names the gates that it maps _N_, and its tie cells after the module.
unnamed_pattern = re.compile(r"^(_\d+_|hdrr(_\d+)?)$")


def unit_by_name(name):
    top = name.split(".", 1)[0]
    if "." in name and top in instance_units:
        return instance_units[top]
    if re.match(r"^u_\w+_(sync|2ff)$", top):
        return "reset"
    return wire_units.get(re.sub(r"(\\\[\d+\\\])*_reg$", "", name))


def port_unit(name):
    if re.match(r"^(rx_|clk_rx$)", name):
        return "receive"
    if re.match(r"^(tx\d_|clk_tx\d$)", name):
        return "transmit"
    if re.match(r"^h", name):
        return "ahb"
    return None


classes = {}
unnamed = set()
macros = []
for name, cell in cells.items():
    master_class = masters[cell["master"]]["class"]
    if master_class == "BLOCK":
        macros.append(name)
    elif fill_pattern.match(name) or master_class.split()[-1] in ("SPACER", "WELLTAP", "ENDCAP"):
        classes[name] = "fill"
    elif clock_pattern.match(name):
        classes[name] = "clock"
    elif hold_pattern.match(name):
        classes[name] = "hold"
    elif repair_pattern.search(name):
        classes[name] = "repair"
    elif unnamed_pattern.match(name):
        unnamed.add(name)
    else:
        classes[name] = unit_by_name(name) or "other"
if not macros:
    fail(f"unit_picture: {def_file} has no macro")

# Unnamed gates
# A mapped gate takes the unit of the registers, macros, ports and gates that
# it drives, and failing that the unit of its drivers. Buffers pass the unit
# through but keep their own colour.
labels = {name: unit_by_name(name) or "other" for name in macros}
labels.update((name, unit) for name, unit in classes.items() if unit in unit_keys)
labels.update((f"PIN {name}", port_unit(name)) for name in pins if port_unit(name))

sinks = defaultdict(list)
sources = defaultdict(list)
for connections in nets:
    drivers = []
    loads = []
    for instance, pin in connections:
        if instance == "PIN":
            node = f"PIN {pin}"
            output = pins.get(pin, (0, 0, "INPUT"))[2] == "INPUT"
        elif instance in cells:
            node = instance
            output = masters[cells[instance]["master"]]["pins"].get(pin) == "OUTPUT"
        else:
            fail(f"unit_picture: a net connects {instance}, which is not a component")
        (drivers if output else loads).append(node)
    for driver in drivers:
        sinks[driver].extend(loads)
    for load in loads:
        sources[load].extend(drivers)

pending = {name for name in cells if name not in labels and classes.get(name) != "fill"}
for neighbours in (sinks, sources):
    while True:
        found = {}
        for name in pending:
            votes = Counter(labels[other] for other in neighbours[name] if other in labels)
            if votes:
                found[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        labels.update(found)
        pending -= set(found)

for name in unnamed:
    classes[name] = labels.get(name, "other")

# Counts
counts = Counter(classes.values())
by_nets = Counter(classes[name] for name in unnamed)
print(f"{'class':34s} {'cells':>7s} {'by name':>8s} {'by nets':>8s}")
for key, title, _ in units + others:
    print(f"{title:34s} {counts[key]:7d} {counts[key] - by_nets[key]:8d} {by_nets[key]:8d}")
print(f"{'all':34s} {len(classes):7d} {len(classes) - len(unnamed):8d} {len(unnamed):8d}")
print(f"other: {counts['other']} cells in no unit")
for name in sorted(name for name, unit in classes.items() if unit == "other"):
    print(f"other {name} {cells[name]['master']}")

orient_names = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
halo = 0.0
for name in sorted(macros):
    cell = cells[name]
    keepout = [blockage for blockage in blockages if cell["box"].inside(blockage)]
    if len(keepout) != 1:
        fail(f"unit_picture: macro {name} has {len(keepout)} placement blockages round it")
    margins = [cell["box"].left - keepout[0].left, keepout[0].right - cell["box"].right,
               cell["box"].bottom - keepout[0].bottom, keepout[0].top - cell["box"].top]
    halo = max(halo, max(margins))
    print(f"macro {name} {cell['master']} {orient_names.get(cell['orient'], cell['orient'])} "
          f"{cell['box'].left:.3f} {cell['box'].bottom:.3f} {cell['box'].right:.3f} {cell['box'].top:.3f} "
          f"keep-out {' '.join(f'{margin:.3f}' for margin in margins)}")

channels = []
for path, title in (("u_luma", "luma read channel"), ("u_chroma", "chroma read channel")):
    pair = [cells.get(f"{path}.u_bank_{bank}.u_macro") for bank in "ab"]
    if None in pair:
        fail(f"unit_picture: no {path} macro pair")
    west, east = sorted((cell["box"] for cell in pair), key=lambda box: box.left)
    channel = pya.DBox(west.right, max(west.bottom, east.bottom), east.left, min(west.top, east.top))
    channels.append((title, channel))
    print(f"channel {title} {channel.width():.3f} um")

# Picture
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
styles = []
layer_shapes = {}


def layer(key, fill, frame=None, pattern=0, width=1, style=0):
    if key not in layer_shapes:
        number = len(styles) + 1
        layer_shapes[key] = top.shapes(layout.layer(number, 0))
        styles.append((number, fill, frame or fill, pattern, width, style))
    return layer_shapes[key]


def text(shapes, string, x, y, size, align="left", vertical=False):
    label = pya.DText(string, pya.DTrans(pya.DTrans.R90 if vertical else pya.DTrans.R0, pya.DVector(x, y)))
    label.size = size
    label.halign = {"left": pya.HAlign.HAlignLeft, "center": pya.HAlign.HAlignCenter,
                    "right": pya.HAlign.HAlignRight}[align]
    shapes.insert(label)


# Cells
page_shapes = layer("page", "#ffffff")
for key, title, colour in others[3:4] + units + others[:3] + others[4:]:
    shapes = layer(key, colour)
    for name, unit in classes.items():
        if unit == key:
            shapes.insert(cells[name]["box"])

# Keep-outs, macros and read channels
keepouts = layer("keepout", "#505050", "#505050", pattern=5)
for blockage in blockages:
    keepouts.insert(blockage)
macro_shapes = layer("macro", "#ffffff", "#000000", width=3)
for name in macros:
    macro_shapes.insert(cells[name]["box"])
layer("die", "#000000", "#000000", pattern=1, width=2).insert(die)
layer("core", "#000000", "#606060", pattern=1, width=1, style=2).insert(core)
backing = layer("backing", "#ffffff")
leaders = layer("leader", "#000000")
# A text layer of zero width hides the dot that marks each text origin.
words = layer("text", "#000000", width=0)

macro_titles = {
    "u_luma.u_bank_a": "luma A", "u_luma.u_bank_b": "luma B",
    "u_chroma.u_bank_a": "chroma A", "u_chroma.u_bank_b": "chroma B",
    "u_tse.u_fwd": "forward", "u_eb.u_buf": "elastic buffer",
}
for name in macros:
    box = cells[name]["box"]
    title = macro_titles.get(name.rsplit(".", 1)[0], name)
    master = f"{cells[name]['master']} {orient_names.get(cells[name]['orient'], cells[name]['orient'])}"
    if box.height() > 2 * box.width() and box.height() > 30:
        text(words, title, box.center().x, box.top - 3.0, 2.2, align="center")
        text(words, name, box.center().x - 0.3, box.bottom + 2.0, 1.8, vertical=True)
        text(words, master, box.center().x + 2.6, box.bottom + 2.0, 1.8, vertical=True)
    else:
        # Too small to hold its names, so they stand outside the die.
        x = die.left - 3.0
        y = box.center().y
        text(words, title, x, y + 1.2, 2.0, align="right")
        text(words, name, x, y - 1.4, 1.6, align="right")
        text(words, master, x, y - 3.6, 1.6, align="right")
        leaders.insert(pya.DBox(x + 0.5, y - 0.1, box.left, y + 0.1))

for title, channel in channels:
    x = channel.center().x
    bracket = layer("bracket", "#000000")
    bracket.insert(pya.DBox(channel.left, die.bottom - 2.6, channel.right, die.bottom - 2.2))
    for edge in (channel.left, channel.right):
        bracket.insert(pya.DBox(edge - 0.2, die.bottom - 3.4, edge + 0.2, die.bottom - 0.6))
    text(words, title, x, die.bottom - 6.0, 1.8, align="center")
    text(words, f"{channel.width():.2f} um", x, die.bottom - 8.4, 1.8, align="center")

# Unit names at the densest free 10-um square of each unit
placed_labels = []
for key, title, _ in units:
    if counts[key] < 100:
        continue
    squares = Counter()
    for name, unit in classes.items():
        if unit == key:
            centre = cells[name]["box"].center()
            squares[(int(centre.x // 10), int(centre.y // 10))] += 1
    size = 2.4
    width = len(title) * size * 0.75
    # A small unit gets its name beside its cells rather than over them.
    shifts = (-8, 8, 0) if counts[key] < 1000 else (0, -8, 8)
    candidates = [(square, shift) for square, _ in squares.most_common() for shift in shifts]
    for (column, row), shift in candidates:
        x = min(max(column * 10 + 5, core.left + width / 2 + 1), core.right - width / 2 - 1)
        y = min(max(row * 10 + 5 + shift, core.bottom + 1), core.top - size - 1)
        label_box = pya.DBox(x - width / 2 - 0.5, y - 0.6, x + width / 2 + 0.5, y + size + 0.4)
        if not any(label_box.overlaps(other) for other in placed_labels + blockages):
            break
    placed_labels.append(label_box)
    backing.insert(label_box)
    text(words, title, x, y, size, align="center")
    if shift:
        target = row * 10 + 5
        edge = label_box.top if shift < 0 else label_box.bottom
        leader_x = min(max(column * 10 + 5, label_box.left + 0.5), label_box.right - 0.5)
        leaders.insert(pya.DBox(leader_x - 0.2, min(edge, target), leader_x + 0.2, max(edge, target)))

# Pins by interface
groups = [
    ("input lane", re.compile(r"^(rx_|clk_rx$)"), "#f28e2b"),
    ("tx0", re.compile(r"^(tx0_|clk_tx0$)"), "#e6c300"),
    ("tx1", re.compile(r"^(tx1_|clk_tx1$)"), "#b89c00"),
    ("tx2", re.compile(r"^(tx2_|clk_tx2$)"), "#e6c300"),
    ("AHB-Lite", re.compile(r"^h"), "#b07aa1"),
    ("scan and test", re.compile(r"^(scan_|test_mode$)"), "#59a14f"),
    ("clocks and resets", re.compile(r"^(clk_pix|rst_pix_n|rst_rx_n)$"), "#e15759"),
]
clock_pins = re.compile(r"^(clk_|hclk$)")
grouped = defaultdict(list)
for name, (x, y, _) in pins.items():
    group = next((title for title, pattern, _ in groups if pattern.match(name)), None)
    if group is None:
        fail(f"unit_picture: pin {name} is in no group")
    grouped[group].append((name, x, y))

tick = 2.0
for title, _, colour in groups:
    if not grouped[title]:
        fail(f"unit_picture: no pin in the {title} group")
    shapes = layer(f"pins {title}", colour)
    sides = defaultdict(list)
    for name, x, y in grouped[title]:
        length = tick * 1.8 if clock_pins.match(name) else tick
        target = layer("clock pins", "#000000") if clock_pins.match(name) else shapes
        if y >= die.top - 0.5:
            sides["north"].append((name, x))
            target.insert(pya.DBox(x - 0.3, die.top, x + 0.3, die.top + length))
        elif y <= die.bottom + 0.5:
            sides["south"].append((name, x))
            target.insert(pya.DBox(x - 0.3, die.bottom - length, x + 0.3, die.bottom))
        elif x <= die.left + 0.5:
            sides["west"].append((name, y))
            target.insert(pya.DBox(die.left - length, y - 0.3, die.left, y + 0.3))
        else:
            sides["east"].append((name, y))
            target.insert(pya.DBox(die.right, y - 0.3, die.right + length, y + 0.3))
    for side, placed in sides.items():
        low = min(position for _, position in placed)
        high = max(position for _, position in placed)
        names = ", ".join(name for name, _ in placed)
        label = f"{title} ({len(placed)})" if len(placed) > 4 else names
        if side == "north":
            shapes.insert(pya.DBox(low - 0.3, die.top + 4.2, high + 0.3, die.top + 4.8))
            text(words, label, (low + high) / 2, die.top + 5.6, 2.2, align="center")
        elif side == "south":
            offset = 4.2 if title == "scan and test" else 7.0
            shapes.insert(pya.DBox(low - 0.3, die.bottom - offset - 0.6, high + 0.3, die.bottom - offset))
            text(words, label, high + 1.5, die.bottom - offset - 1.1, 1.8)
        elif side == "west":
            text(words, label, die.left - tick * 1.8 - 1.0, (low + high) / 2 - 0.8, 1.8, align="right")
        else:
            text(words, label, die.right + tick * 1.8 + 1.0, (low + high) / 2 - 0.8, 1.8)

# Legend
columns = 3
column_width = die.width() / columns
entries = [(key, f"{title} ({counts[key]})") for key, title, _ in units + others]
entries += [("macro", "macro"), ("keepout", f"keep-out, placement blockage ({halo:.2f} um)"),
            ("clock pins", "clock pin"), ("bracket", "read channel between a table pair")]
top_line = die.bottom - 14.0
for index, (key, title) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = top_line - (index // columns) * 4.4
    layer_shapes[key].insert(pya.DBox(x, y, x + 3.0, y + 2.6))
    text(words, title, x + 4.0, y + 0.3, 1.9)
y = top_line - ((len(entries) + columns - 1) // columns) * 4.4
text(words, f"The {len(unnamed)} unnamed gates are shown in the unit of the cells that they drive.",
     die.left, y + 0.3, 2.0)
text(words, f"Die {die.width():.2f} x {die.height():.2f} um, core {core.width():.2f} x {core.height():.2f} um. "
     f"Drawn by flow/scripts/unit_picture.py from {os.path.basename(def_file)}.", die.left, y - 4.1, 2.0)
page = pya.DBox(die.left - 36.0, y - 6.0, die.right + 16.0, die.top + 10.0)
page_shapes.insert(page)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "units"
for number, fill, frame, pattern, width, style in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    properties.line_style = style
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(page)
image_width = 1600
view.save_image(png_file, image_width, round(image_width * page.height() / page.width()))
print(f"unit_picture: wrote {png_file}")
