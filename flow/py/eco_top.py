# ============================================================================
# eco_top.py
# Functional ECO on the routed top
# ============================================================================

import bisect
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

FILL = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
DIODE = "sg13g2_antennanp"
MAX_FANOUT = 8
PREFIX = "eco11_"


def fail(message):
    sys.exit(f"eco_top: {message}")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(command):
    # A command's error does not stop the Python session by itself, and a
    # repair that stops half-way must not pass on its database.
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{return \"ECO_ERROR $message\"}}")
    if result.startswith("ECO_ERROR"):
        fail(f"{command.split()[0]} failed: {result[10:]}")


tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ.get('THREADS', '8')}")
design.readDb(os.environ["IN"])
block = design.getBlock()
db = design.getDb()
report = {}


def net_members():
    members = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        members[net.getName()] = sorted((iterm.getInst().getName(), iterm.getMTerm().getName(),
                                         tuple(iterm.getInst().getLocation()), iterm.getInst().getMaster().getName())
                                        for iterm in net.getITerms())
    return members


start_members = net_members()
start_insts = {inst.getName() for inst in block.getInsts()}
report["start_nets"] = len(start_members)

# ----------------------------------------------------------------------------
# Partition antenna values
# ----------------------------------------------------------------------------

# The start database took the partition's abstract without antenna values.
# The hand-off abstract's values go onto the partition's pins, so that the
# antenna check of the routed top sees the gates and drivers behind them.
values = json.load(open(os.environ["PARTITION_ANTENNA"]))
partition = db.findMaster(values["block"])
annotated = 0
for name, pin in values["pins"].items():
    mterm = partition.findMTerm(name)
    if mterm is None:
        fail(f"the partition has no pin {name}")
    if mterm.hasDefaultAntennaModel() or mterm.getDiffArea():
        fail(f"pin {name} already carries antenna values")
    if pin["gate_area"] > 0:
        mterm.createDefaultAntennaModel().addGateAreaEntry(pin["gate_area"])
    if pin["diff_area"] > 0:
        mterm.addDiffAreaEntry(pin["diff_area"])
    annotated += 1
report["partition_pins_annotated"] = annotated

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

reference = json.load(open(os.environ["REFERENCE"]))["modules"][os.environ["TOP"]]
difference = json.load(open(os.environ["DIFFERENCE"]))
if difference["removed"]:
    fail(f"the ECO removes registers, which this script does not do: {difference['removed'][:5]}")

cells = reference["cells"]
drivers = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "output":
            for index, bit in enumerate(bits):
                drivers[bit] = (name, pin, index)
input_ports = {}
for name, port in reference["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            input_ports[bit] = (name, index, len(port["bits"]))


# Nets of the reference whose function a net of the routed database
# already carries (eco_diff.py) are taken from the database.
names_of_bit = defaultdict(list)
for name, net in reference["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        names_of_bit[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)
matches = difference["matches"]


def matched_net(bit):
    candidates = []
    for name in names_of_bit.get(bit, []):
        for other in matches.get(name, []):
            net = block.findNet(escape(other))
            if net is not None and not net.isSpecial():
                candidates.append((len(net.getITerms()), net.getName(), net))
    return min(candidates)[2] if candidates else None


def is_register(cell):
    return re.match(r"^sg13g2_s?df", cell["type"]) is not None


def is_box(cell):
    return not cell["type"].startswith("sg13g2_")


# ----------------------------------------------------------------------------
# Fan-in cones
# ----------------------------------------------------------------------------

# A net of the reference that reads an added register carries a function
# of state that release 1.0 does not have, so no net of the database can
# stand for it, whatever the random vectors say. Run E13 took the enable
# term of each bank's transit_measured from such a pairing: a 23-bit
# inequality of two random words is 1 on every vector, so the term looked
# like cfg_enable, and the equivalence check and the bench's margin test
# failed on it.
added_outputs = {cells[register]["connections"]["Q"][0] for register in difference["added"]}
reads_added_memo = {}


def reads_added(bit):
    pending = [bit]
    while pending:
        top = pending[-1]
        if top in reads_added_memo:
            pending.pop()
            continue
        driver = drivers.get(top)
        if top in added_outputs:
            reads_added_memo[top] = True
        elif top in ("0", "1") or driver is None or is_register(cells[driver[0]]) or is_box(cells[driver[0]]):
            reads_added_memo[top] = False
        else:
            cell = cells[driver[0]]
            inputs = [b for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" for b in bits]
            open_inputs = [b for b in inputs if b not in reads_added_memo]
            if open_inputs:
                pending.extend(open_inputs)
                continue
            reads_added_memo[top] = any(reads_added_memo[b] for b in inputs)
        pending.pop()
    return reads_added_memo[bit]


# Each changed or added register takes the cone of its data input from the
# reference netlist, back to registers, partition pins and ports.
targets = difference["changed"] + difference["added"]
cone = []
reused_nets = {}
seen = set()
leaves = set()
stack = []
for register in targets:
    if register not in cells:
        fail(f"register {register} is not in the reference netlist")
    stack.append(cells[register]["connections"]["D"][0])
while stack:
    bit = stack.pop()
    if bit in seen:
        continue
    seen.add(bit)
    if bit in ("0", "1"):
        leaves.add(bit)
        continue
    driver = drivers.get(bit)
    if driver is None:
        if bit not in input_ports:
            fail(f"net bit {bit} of the reference has no driver")
        leaves.add(bit)
        continue
    cell = cells[driver[0]]
    if is_register(cell) or is_box(cell):
        leaves.add(bit)
        continue
    reused = matched_net(bit) if not reads_added(bit) else None
    if reused is not None:
        leaves.add(bit)
        reused_nets[bit] = reused
        continue
    if driver[0] not in cone:
        cone.append(driver[0])
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                stack.extend(bits)
report["cone_cells"] = len(cone)
report["nets_reused"] = len(reused_nets)

# ----------------------------------------------------------------------------
# Timing views, fill and incremental routing
# ----------------------------------------------------------------------------

# Everything that resets the router's state comes before the incremental
# start: the timing setup, which sets the routing layers, and the removal
# of the fill. Fill is taken out for the patch and its repair, and the
# final stage fills the rows again, so fill stands where it stood except
# under new cells.
tcl("define_corners slow fast")
for lib in os.environ["LIBS"].split():
    tcl(f"read_liberty -corner slow {lib}")
for lib in os.environ["FAST_LIBS"].split():
    tcl(f"read_liberty -corner fast {lib}")
# The built tree propagates the clocks and gives the port budgets their
# reference pins, as in the flow's other sessions after the tree. Run E9
# left this out and repaired on ideal clocks.
tcl("set ::clock_tree_built 1")
tcl("source flow/tcl/timing_setup.tcl")

fill = [inst for inst in block.getInsts() if inst.getMaster().getName() in FILL]
report["fill_taken_out"] = len(fill)
for inst in fill:
    odb.dbInst_destroy(inst)
start_insts = {inst.getName() for inst in block.getInsts()}

layers = os.environ["ROUTING_LAYERS"]
tcl(f"set_routing_layers -signal {layers} -clock {os.environ['CLOCK_LAYERS']}")
adjustments = os.environ["LAYER_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
# The held route (HELD_ROUTE=1, make's ECO_ROUTE=held) routes the changed
# nets alone, with every start net held, the new cells moved to free pin
# access and the nets of release 1.0's slowest paths kept clear of new
# wires (runs E16 to E23). Otherwise the router routes the changed nets with
# the trunk alone held, as in run E15, and may route their neighbours again.
HELD_ROUTE = os.environ.get("HELD_ROUTE", "0") == "1"
tcl("global_route -start_incremental")

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

changed_nets = set()
new_insts = []
net_of_bit = {}


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


def leaf_net(bit):
    if bit in ("0", "1"):
        return None
    if bit in reused_nets:
        return reused_nets[bit]
    driver = drivers.get(bit)
    if driver is None:
        port, index, width = input_ports[bit]
        bterm = block.findBTerm(f"{port}[{index}]" if width > 1 else port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no port net for {port}")
        return bterm.getNet()
    name, pin, index = driver
    width = len(cells[name]["connections"][pin])
    inst = block.findInst(escape(name))
    if inst is None:
        fail(f"leaf {name} of a copied cone is not in the start database")
    iterm = inst.findITerm(f"{pin}[{index}]" if width > 1 else pin)
    if iterm is None:
        fail(f"{name} has no pin {pin}")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{PREFIX}net_{escape(name)}_{pin}")
        iterm.connect(net)
        changed_nets.add(net.getName())
    return net


def net_for(bit):
    if bit in net_of_bit:
        return net_of_bit[bit]
    net = leaf_net(bit) if bit in leaves else None
    if net is None and bit in leaves:
        fail(f"no net of the start database for the leaf bit {bit}")
    if net is None:
        net = odb.dbNet_create(block, f"{PREFIX}net_{len(net_of_bit)}")
    net_of_bit[bit] = net
    return net


# Added registers first, so that cones reading them find their outputs
for register in difference["added"]:
    cell = cells[register]
    inst = odb.dbInst_create(block, master(cell["type"]), escape(register))
    new_insts.append(inst)
    q_bits = cell["connections"]["Q"]
    net = odb.dbNet_create(block, escape(register.split("$")[0]))
    inst.findITerm("Q").connect(net)
    net_of_bit[q_bits[0]] = net

ties = []
for name in cone:
    cell = cells[name]
    inst = odb.dbInst_create(block, master(cell["type"]), PREFIX + escape(name.strip("\\$")))
    if inst is None:
        fail(f"could not create a copy of {name}")
    new_insts.append(inst)
    for pin, bits in cell["connections"].items():
        if bits[0] in ("0", "1"):
            tie = odb.dbInst_create(block, master("sg13g2_tiehi" if bits[0] == "1" else "sg13g2_tielo"),
                                    f"{PREFIX}tie_{len(ties)}")
            tie_net = odb.dbNet_create(block, f"{PREFIX}tie_net_{len(ties)}")
            tie.findITerm("L_HI" if bits[0] == "1" else "L_LO").connect(tie_net)
            inst.findITerm(pin).connect(tie_net)
            ties.append(tie)
            new_insts.append(tie)
            continue
        net = net_for(bits[0])
        inst.findITerm(pin).connect(net)
        changed_nets.add(net.getName())

for register in targets:
    cell = cells[register]
    inst = block.findInst(escape(register))
    d_bit = cell["connections"]["D"][0]
    if d_bit in ("0", "1"):
        fail(f"register {register} takes a constant")
    net = net_for(d_bit)
    iterm = inst.findITerm("D")
    old = iterm.getNet()
    if old is not None:
        changed_nets.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    changed_nets.add(net.getName())
report["cells_created"] = len(new_insts)
report["registers_added"] = len(difference["added"])
report["registers_changed"] = len(difference["changed"])
report["ties"] = len(ties)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# A copied gate repeats logic that release 1.0 already places, so each
# new cell starts at the mean of what it connects to: for an existing net
# the mean place of the net's present loads, where the logic that reads it
# stands, and for a new net the other new cells on it. The places are
# averaged until they settle, with the start cells held where they stand.
def mean(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def pin_place(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != DIODE]


def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def is_buffer(inst):
    return inst is not None and re.match(r"^sg13g2_buf_\d+$", inst.getMaster().getName()) is not None


def buffer_root(net):
    while True:
        inst = driver_inst(net)
        if not is_buffer(inst):
            return net
        net = inst.findITerm("A").getNet()


def buffer_tree(root):
    nets = [root]
    for net in nets:
        for iterm in loads(net):
            if is_buffer(iterm.getInst()):
                out = iterm.getInst().findITerm("X").getNet()
                if out is not None:
                    nets.append(out)
    return nets


def sibling(register, pin):
    # a register of the reference that takes the same net and stands in the
    # start database
    bit = cells[register]["connections"][pin][0]
    for name, cell in cells.items():
        if name in difference["added"] or not is_register(cell):
            continue
        if cell["connections"].get(pin, [None])[0] == bit:
            inst = block.findInst(escape(name))
            if inst is not None:
                return inst
    fail(f"no register of the start database shares {pin} with {register}")


def trunk(net):
    rule = net.getNonDefaultRule()
    return rule is not None and rule.getName() == "trunk"


def legalize(movable):
    # Only the named cells move; every other placed cell is held where it
    # stands.
    held_here = []
    for inst in block.getInsts():
        if inst.getName() not in movable and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            held_here.append(inst)
    tcl("detailed_placement")
    for inst in held_here:
        inst.setPlacementStatus("PLACED")


def dbu(microns):
    return int(microns * block.getDbUnitsPerMicron())


new_names = {inst.getName() for inst in new_insts}
anchors = defaultdict(list)
for inst in new_insts:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        old_loads = []
        old_driver = None
        for other in net.getITerms():
            if other.getInst().getName() in new_names:
                if other.getInst().getName() != inst.getName():
                    anchors[inst.getName()].append(("new", other.getInst().getName()))
            elif other.isOutputSignal():
                old_driver = pin_place(other)
            elif other.getInst().getMaster().getName() != DIODE:
                old_loads.append(pin_place(other))
        if old_loads:
            anchors[inst.getName()].append(("old", mean(old_loads)))
        elif old_driver is not None:
            anchors[inst.getName()].append(("old", old_driver))
changed_places = [center(block.findInst(escape(register))) for register in difference["changed"]]
position = {inst.getName(): mean(changed_places) for inst in new_insts}
for _ in range(100):
    for inst in new_insts:
        points = [position[value] if kind == "new" else value for kind, value in anchors[inst.getName()]]
        if points:
            position[inst.getName()] = mean(points)

# Each new register takes a free load of an existing clk_core leaf net, so
# that no clock buffer is added and the tree's skew holds, and stands
# beside that leaf's sinks, so that its clock wire stays as short as the
# leaf's own. The leaves near the banks have few free loads (20 within
# 250 um of bank 3 for its 50 registers), and run E11 joined each register
# to the nearest leaf with room from where its logic had placed it: clock
# wires up to 900 um long gave 222 ps of slew at the typical corner on 12
# pins, over the 150 ps limit. Registers and free loads are paired nearest
# first, from the registers' mean places, and the data wires that grow are
# the repair's to buffer.
leaves = []
clock_roots = {buffer_root(sibling(register, "CLK").findITerm("CLK").getNet()).getName()
               for register in difference["added"]}
if len(clock_roots) != 1:
    fail(f"the added registers take {len(clock_roots)} clocks, {sorted(clock_roots)}")
for net in buffer_tree(block.findNet(clock_roots.pop())):
    if trunk(net):
        continue
    sinks = loads(net)
    if not any(iterm.getMTerm().getName() == "CLK" and "df" in iterm.getInst().getMaster().getName()
               for iterm in sinks):
        continue
    if len(sinks) < MAX_FANOUT:
        leaves.append({"net": net, "place": mean([pin_place(iterm) for iterm in sinks]),
                       "room": MAX_FANOUT - len(sinks)})
registers = [block.findInst(escape(register)) for register in difference["added"]]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


pairs = sorted((distance(position[inst.getName()], leaf["place"]), inst.getName(), index)
               for inst in registers for index, leaf in enumerate(leaves))
leaf_of = {}
for _, name, index in pairs:
    if name not in leaf_of and leaves[index]["room"] > 0:
        leaf_of[name] = leaves[index]
        leaves[index]["room"] -= 1
if len(leaf_of) != len(registers):
    fail(f"only {len(leaf_of)} free clock leaf loads for {len(registers)} new registers")
moves = [distance(position[name], leaf["place"]) for name, leaf in leaf_of.items()]
report["register_move_to_leaf_mean_um"] = round(sum(moves) / len(moves) / block.getDbUnitsPerMicron(), 1)
report["register_move_to_leaf_max_um"] = round(max(moves) / block.getDbUnitsPerMicron(), 1)
for name, leaf in leaf_of.items():
    position[name] = leaf["place"]
register_names = set(leaf_of)

status = {}
for inst in block.getInsts():
    if inst.getName() in new_names:
        x, y = position[inst.getName()]
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
        inst.setPlacementStatus("PLACED")
    else:
        status[inst.getName()] = inst.getPlacementStatus()
        if inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
# The global placer then spreads the new cells alone, every start cell
# held, from those places into the free sites, keeping connected cells
# together. Legalized straight from the mean places, a bank's comparison
# lay scattered over 280 x 100 um and missed setup by 0.9 ns; spread by
# the placer it met it with 0.7 ns to spare at placement (trials of
# runs E9 and E10). The new cells are padded by two sites a side, so that
# they spread beyond the free sites right beside the banks. Packed there,
# their pins and the nets routed again crowded Metal2 into thousands of
# shorts (run E6), and padded by four or eight they stood too far apart to
# meet setup (E8).
NEW_CELLS = ("{eco11_* *u_bank.transit_seen* *u_bank.transit_base* *u_bank.transit_measured* *u_bank.delay_below_q* "
             "*u_bank.delay_short* *u_bank.sticky?7?*}")
PADDING = os.environ["PADDING"]
tcl(f"set_placement_padding -instances [get_cells -quiet {NEW_CELLS}] -left {PADDING} -right {PADDING}")
# The registers are legalized beside their leaves first, the other new
# cells set aside, and stay there while the placer spreads the rest.
others = [inst for inst in new_insts if inst.getName() not in register_names]
for inst in others:
    inst.setPlacementStatus("NONE")
tcl("detailed_placement")
for inst in others:
    inst.setPlacementStatus("PLACED")
for inst in registers:
    inst.setPlacementStatus("LOCKED")
tcl(f"global_placement -skip_initial_place -density {os.environ['DENSITY']} -pad_left {PADDING} -pad_right {PADDING}")
tcl("detailed_placement")
for inst in registers:
    inst.setPlacementStatus("PLACED")
for inst in block.getInsts():
    if inst.getName() in status and status[inst.getName()] == "PLACED":
        inst.setPlacementStatus("PLACED")

# How far the placer and legalizer took each new cell from its mean place
displacement = []
for inst in new_insts:
    x, y = center(inst)
    displacement.append(abs(x - position[inst.getName()][0]) + abs(y - position[inst.getName()][1]))
report["mean_move_from_mean_place_um"] = round(sum(displacement) / len(displacement) / block.getDbUnitsPerMicron(), 2)
report["max_move_from_mean_place_um"] = round(max(displacement) / block.getDbUnitsPerMicron(), 2)


# ----------------------------------------------------------------------------
# Clock and reset of the new registers
# ----------------------------------------------------------------------------

# Each new register joins the leaf net that it was paired with above.
clock_loads = {}
for name, leaf in sorted(leaf_of.items()):
    net = leaf["net"]
    block.findInst(name).findITerm("CLK").connect(net)
    changed_nets.add(net.getName())
    clock_loads[net.getName()] = len(loads(net))
report["clock_nets_joined"] = len(clock_loads)
report["clock_net_loads"] = sorted(clock_loads.values())


# The new registers of each bank share one reset net, which a buffer of
# its own drives from a net of the reset tree with room. In run E9 each
# register took the nearest reset net, and the long wires broke the slew
# limit on the reset tree and at a partition's reset pin. The net is
# chosen for the earliest estimated arrival at the group: 0.45 ns a buffer
# level below the tree's root and 0.2 ns a 100 um of buffered wire.
def reset_group(register):
    match = re.match(r"^(g_bank\[\d+\])\.", register)
    if match is None:
        fail(f"added register {register} is outside the banks")
    return match.group(1)


# In the held route the reset net is not one of release 1.0's slowest
# paths where another has room: in run E23 the first bank's group buffer
# took _06798_, two levels below the core reset's synchronizer and on the
# path to request_address[9], and its input added 0.03 ns there.
critical_start_nets = set()
if HELD_ROUTE and os.environ.get("CRITICAL_NETS"):
    critical_start_nets = set(open(os.environ["CRITICAL_NETS"]).read().split())

groups = defaultdict(list)
for register in difference["added"]:
    groups[reset_group(register)].append(register)
reset_nets = {}
for group, registers in sorted(groups.items()):
    gx, gy = mean([center(block.findInst(escape(register))) for register in registers])
    root = buffer_root(sibling(registers[0], "RESET_B").findITerm("RESET_B").getNet())
    depth = {root.getName(): 0}
    candidates = []
    for net in buffer_tree(root):
        driver = driver_inst(net)
        if driver is not None and is_buffer(driver):
            depth[net.getName()] = depth[driver.findITerm("A").getNet().getName()] + 1
        if trunk(net) or len(loads(net)) >= MAX_FANOUT or driver is None:
            continue
        dx, dy = center(driver)
        distance_um = (abs(dx - gx) + abs(dy - gy)) / block.getDbUnitsPerMicron()
        candidates.append((0.45 * depth[net.getName()] + 0.002 * distance_um, net.getName(), net))
    if not candidates:
        fail(f"no reset net with room for {group}")
    calm = [candidate for candidate in candidates if candidate[1] not in critical_start_nets]
    net = min(calm or candidates)[2]
    group_net = odb.dbNet_create(block, f"{PREFIX}reset_net_{len(reset_nets)}")
    for register in registers:
        block.findInst(escape(register)).findITerm("RESET_B").connect(group_net)
    reset_nets[group_net.getName()] = net
    changed_nets.add(group_net.getName())
report["reset_groups"] = len(reset_nets)

# ----------------------------------------------------------------------------
# Buffers between start nets and new loads
# ----------------------------------------------------------------------------

# A start net that takes new loads keeps its own loads, and a buffer beside
# its driver takes the new ones where they would add more than 50 um of
# wire or pass the fanout limit, and always on reset nets and where a new
# register samples the net, so that hold repair can delay that side.
# Release 1.0's paths then see one buffer input, and repair buffers and
# sizes the new side, which it may change. In run E9 the new loads cost
# release 1.0's read-data paths up to 0.5 ns and broke the slew limit on
# 46 pins.
start_pins = {name: {(member[0], member[1]) for member in members} for name, members in start_members.items()}


def half_perimeter(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


added_registers = {block.findInst(escape(register)).getName() for register in difference["added"]}
isolated = 0
direct = 0
isolation_cells = set()
hooked_nets = [(block.findNet(name), None) for name in sorted(start_pins)]
hooked_nets += [(block.findNet(name), net) for name, net in sorted(reset_nets.items())]
for net, reset_source in hooked_nets:
    if reset_source is None:
        if net is None or net.isSpecial() or trunk(net) or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        def is_new(iterm):
            return (iterm.getInst().getName(), iterm.getMTerm().getName()) not in start_pins[net.getName()]

        new_loads = [iterm for iterm in loads(net) if is_new(iterm) and iterm.getMTerm().getName() != "CLK"]
        if not new_loads:
            continue
        ports = [(b.getBBox().xMin(), b.getBBox().yMin()) for b in net.getBTerms()]
        all_pins = [pin_place(iterm) for iterm in net.getITerms()] + ports
        old_pins = [pin_place(iterm) for iterm in net.getITerms() if not is_new(iterm)] + ports
        growth = half_perimeter(all_pins) - half_perimeter(old_pins) if old_pins else 0
        samples = any(iterm.getInst().getName() in added_registers for iterm in new_loads)
        if len(loads(net)) <= MAX_FANOUT and growth <= dbu(50) and not samples:
            direct += 1
            continue
        source = net
    else:
        new_loads = list(net.getITerms())
        source = reset_source
    outputs = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()]
    if outputs:
        place = pin_place(outputs[0])
    else:
        bterm = list(source.getBTerms())[0]
        place = (bterm.getBBox().xMin(), bterm.getBBox().yMin())
    buffer = odb.dbInst_create(block, master("sg13g2_buf_4"), f"{PREFIX}isolation_{isolated}")
    buffer.setLocation(place[0], place[1])
    buffer.setPlacementStatus("PLACED")
    if reset_source is None:
        output = odb.dbNet_create(block, f"{PREFIX}isolation_net_{isolated}")
        for iterm in new_loads:
            iterm.disconnect()
            iterm.connect(output)
    else:
        output = net
    buffer.findITerm("A").connect(source)
    buffer.findITerm("X").connect(output)
    changed_nets.update({source.getName(), output.getName()})
    isolation_cells.add(buffer.getName())
    isolated += 1
report["isolation_buffers"] = isolated
report["start_nets_joined_directly"] = direct
legalize(isolation_cells)

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The copied gates come at the reference's sizes, which were chosen for
# other wire lengths. Repair sizes and buffers them on placement estimates
# at the slow and fast corners, with every start cell and every start net
# held: the new logic meets start nets only at the buffers above, at the
# clock pins and at the data inputs of the changed registers, which are
# freed for the electrical repair alone, since it buffers in front of its
# loads and stops at a held one. Setup repair sizes and swaps pins only:
# with buffering it strung 17 sg13g2_buf_1 in series on one path (run E9).
changed_registers = {block.findInst(escape(register)) for register in difference["changed"]}
held = 0
for inst in block.getInsts():
    if inst.getName() in start_insts and inst not in changed_registers:
        inst.setDoNotTouch(True)
for net in block.getNets():
    if not net.isSpecial() and net.getName() in start_members:
        net.setDoNotTouch(True)
        held += 1
report["start_nets_held_in_repair"] = held
masters_before_repair = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}
tcl("estimate_parasitics -placement")
tcl("repair_design")
for inst in changed_registers:
    inst.setDoNotTouch(True)
tcl(f"repair_timing -setup -setup_margin {os.environ['SETUP_MARGIN']} -skip_buffering -skip_gate_cloning "
    "-skip_pin_swap -skip_last_gasp")
tcl(f"repair_timing -hold -hold_margin {os.environ['HOLD_MARGIN']}")
masters_after_repair = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}
resized_start = [name for name in start_insts if masters_after_repair.get(name) != masters_before_repair[name]]
if resized_start:
    fail(f"repair changed {len(resized_start)} start cells: {resized_start[:5]}")

# Only the cells that repair added or resized move now, so that the places
# on which repair sized the copied gates hold.
for inst in block.getInsts():
    if masters_before_repair.get(inst.getName()) == inst.getMaster().getName() \
            and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
tcl(f"set_placement_padding -instances [get_cells -quiet {NEW_CELLS}] -left 0 -right 0")
tcl("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in start_insts:
        inst.setDoNotTouch(False)
    if inst.getPlacementStatus() == "LOCKED" and (inst.getName() not in start_insts
                                                  or status.get(inst.getName()) == "PLACED"):
        inst.setPlacementStatus("PLACED")
for net in block.getNets():
    if net.isDoNotTouch():
        net.setDoNotTouch(False)
# ----------------------------------------------------------------------------
# Pin access of the new cells
# ----------------------------------------------------------------------------

# The new cells stand where fill stood, and the Metal2 wires of start nets
# run over fill. Where such a wire covers every Metal2 track over a pin of
# a new cell, the pin can be reached only by moving that wire, and the
# router then routes the start net again: in run E15 1,021 unchanged nets
# were rerouted, and with every unchanged net held (E16) the router was
# left with about 1,300 Metal2 shorts. 441 of E15's 1,788 new cells had a
# pin with no free Metal2 access. Each such cell moves to the nearest free
# sites where every one of its signal pins can take a via, with the minimum
# spacing to the wires of the nets that stay as they are.
M2_SPACING = 210
PAD_X, PAD_Y = 100, 145          # Metal2 of Via1_XY and Via1_YY, half sizes
ORIENT_FLIP = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}


def pin_rects(master_, orient, x, y):
    width, height = master_.getWidth(), master_.getHeight()
    flip_x, flip_y = ORIENT_FLIP[orient]
    rects = []
    for mterm in master_.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() != "Metal1":
                    continue
                a, b, c, d = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                if flip_x:
                    a, c = width - c, width - a
                if flip_y:
                    b, d = height - d, height - b
                boxes.append((x + a, y + b, x + c, y + d))
        rects.append(boxes)
    return rects


def access_blocked(index, a, b, c, d):
    for gx in range(a // ACCESS_BIN, c // ACCESS_BIN + 1):
        for gy in range(b // ACCESS_BIN, d // ACCESS_BIN + 1):
            for (p, q, r, s) in index.get((gx, gy), ()):
                if p < c and r > a and q < d and s > b:
                    return True
    return False


def pin_free(index, boxes):
    # A via may stand on any Metal2 track over the pin, or at the middle of
    # one of the pin's rectangles, where the router reaches pins that no
    # track crosses with room for the via's Metal1.
    for (a, b, c, d) in boxes:
        first = bisect.bisect_left(M2_TRACKS, a)
        columns = [(a + c) // 2]
        for t in M2_TRACKS[first:]:
            if t > c:
                break
            columns.append(t)
        rows_y = list(range(b + PAD_Y, d - PAD_Y + 1, 50)) or [(b + d) // 2]
        for t in columns:
            for yc in rows_y:
                if not access_blocked(index, t - PAD_X - M2_SPACING + 1, yc - PAD_Y - M2_SPACING + 1,
                                      t + PAD_X + M2_SPACING - 1, yc + PAD_Y + M2_SPACING - 1):
                    return True
    return False


def point_free(index, x, y):
    return not access_blocked(index, x - PAD_X - M2_SPACING + 1, y - PAD_Y - M2_SPACING + 1,
                              x + PAD_X + M2_SPACING - 1, y + PAD_Y + M2_SPACING - 1)


def cell_free(index, master_, orient, x, y):
    # The router reaches a pin only at the access points of its own pin
    # access step, and in run E17 it shorted 182 times at such points under
    # start wires where the pin had room elsewhere. Where the router's
    # access points for the master, orientation and pin are known, every
    # one of them must be free; otherwise any room over the pin will do.
    for mterm, boxes in zip(signal_mterms(master_), pin_rects(master_, orient, x, y)):
        points = ROUTER_ACCESS.get((master_.getName(), orient, mterm))
        if points:
            if not all(point_free(index, x + px, y + py) for px, py in points):
                return False
        elif not pin_free(index, boxes):
            return False
    return True


def signal_mterms(master_):
    return [mterm.getName() for mterm in master_.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]


ACCESS_BIN = 5000
access_moves = HELD_ROUTE and os.environ.get("ACCESS_MOVES", "1") == "1"
if access_moves:
    members_now = net_members()
    routed_again = changed_nets | {name for name, members in members_now.items()
                                   if start_members.get(name) != members}
    design.evalTclString("source flow/tcl/trunk_hold.tcl")
    design.evalTclString("source flow/tcl/signal_hold.tcl")
    design.evalTclString("set ::eco_skip [dict create]")
    for name in routed_again:
        design.evalTclString(f"dict set ::eco_skip {{{name}}} 1")
    numbers = [int(value) for value in design.evalTclString("return [signal_metal2_boxes $::eco_skip]").split()]
    metal2 = tech.getDB().getTech().findLayer("Metal2")
    M2_TRACKS = sorted(block.findTrackGrid(metal2).getGridX())
    held_metal2 = defaultdict(list)
    for i in range(0, len(numbers), 4):
        box = tuple(numbers[i:i + 4])
        for gx in range(box[0] // ACCESS_BIN, box[2] // ACCESS_BIN + 1):
            for gy in range(box[1] // ACCESS_BIN, box[3] // ACCESS_BIN + 1):
                held_metal2[(gx, gy)].append(box)
    report["held_metal2_boxes"] = len(numbers) // 4

    # The router's access points, relative to the cell's origin, of every
    # master, orientation and pin now placed, new cells included: a master
    # that no start cell uses in that orientation (sg13g2_dfrbpq_1 in R0)
    # had none in E19 and E21, where they were read off the start cells
    # alone, and a new register's output via then stood 0.13 um from a
    # start wire through every routing round. The pin access step runs in
    # a session of its own (flow/tcl/eco_pin_access.tcl) on this placement:
    # the router keeps the design that it reads at its first call, and with
    # pin_access called here the detailed route below saw none of the
    # special wiring made after it (run E23 routed changed nets through the
    # halos of release 1.0's slowest paths).
    work = os.path.dirname(os.environ["OUT"])
    placed_for_access = os.path.join(work, "pin_access_in.odb")
    with_access = os.path.join(work, "pin_access.odb")
    for path in (placed_for_access, with_access):
        if os.path.exists(path):
            os.remove(path)
    design.writeDb(placed_for_access)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", os.environ.get("THREADS", "8"),
                             "flow/tcl/eco_pin_access.tcl"],
                            env=dict(os.environ, IN=placed_for_access, OUT=with_access),
                            stdout=open(os.path.join(work, "pin_access.log"), "w"), stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(with_access):
        fail(f"the pin access session failed, see {os.path.join(work, 'pin_access.log')}")
    access_db = odb.dbDatabase.create()
    odb.read_db(access_db, with_access)
    access_block = access_db.getChip().getBlock()
    ROUTER_ACCESS = defaultdict(set)
    for inst in access_block.getInsts():
        if block.findInst(inst.getName()) is None:
            fail(f"the pin access session has a cell {inst.getName()} that the patch has not")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for point in iterm.getPrefAccessPoints():
                px, py = point.getPoint()
                ROUTER_ACCESS[(inst.getMaster().getName(), inst.getOrient(), iterm.getMTerm().getName())].add(
                    (px, py))
    report["router_access_patterns"] = len(ROUTER_ACCESS)
    odb.dbDatabase.destroy(access_db)
    for path in (placed_for_access, with_access):
        os.remove(path)


    # Free sites, row by row
    site_width = None
    rows = []
    for row in block.getRows():
        site_width = row.getSite().getWidth()
        origin = row.getOrigin()
        rows.append({"x": origin[0], "y": origin[1], "orient": row.getOrient(), "count": row.getSiteCount(),
                     "used": bytearray(row.getSiteCount())})
    rows.sort(key=lambda row: row["y"])
    row_at = {row["y"]: row for row in rows}

    def mark(x1, y1, x2, y2, value):
        for row in rows:
            if row["y"] + row_height <= y1 or row["y"] >= y2:
                continue
            first = max(0, (x1 - row["x"]) // site_width)
            last = min(row["count"], -(-(x2 - row["x"]) // site_width))
            for site in range(first, last):
                row["used"][site] = value

    row_height = block.getRows()[0].getSite().getHeight()
    for inst in block.getInsts():
        box = inst.getBBox()
        mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), 1)
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), 1)

    blocked = []
    for inst in block.getInsts():
        if inst.getName() in start_insts:
            continue
        x, y = inst.getLocation()
        if not cell_free(held_metal2, inst.getMaster(), inst.getOrient(), x, y):
            blocked.append(inst)
    report["new_cells_without_pin_access"] = len(blocked)

    def place_free(inst, rows_around, sites_around):
        box = inst.getBBox()
        x, y = inst.getLocation()
        width_sites = -(-inst.getMaster().getWidth() // site_width)
        here = next((index for index, row in enumerate(rows) if row["y"] == y), None)
        if here is None:
            return None
        mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0)
        candidates = []
        for index in range(max(0, here - rows_around), min(len(rows), here + rows_around + 1)):
            row = rows[index]
            start = (x - row["x"]) // site_width
            for site in range(max(0, start - sites_around), min(row["count"] - width_sites, start + sites_around) + 1):
                cost = abs(site - start) * site_width + abs(row["y"] - y)
                candidates.append((cost, index, site))
        candidates.sort()
        for cost, index, site in candidates:
            row = rows[index]
            if any(row["used"][site:site + width_sites]):
                continue
            cx = row["x"] + site * site_width
            if cell_free(held_metal2, inst.getMaster(), row["orient"], cx, row["y"]):
                inst.setOrient(row["orient"])
                inst.setLocation(cx, row["y"])
                for s in range(site, site + width_sites):
                    row["used"][s] = 1
                return cost
        mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), 1)
        return None

    # Nearby first; a cell with no free place there looks further (in E18
    # one register found none within 8 rows and 80 sites, and its clock pin
    # stayed shorted to the start wire over it through every routing round).
    moved = []
    unmoved = []
    for inst in sorted(blocked, key=lambda inst: inst.getName()):
        cost = place_free(inst, int(os.environ.get("ACCESS_ROWS", "8")), int(os.environ.get("ACCESS_SITES", "80")))
        if cost is None:
            unmoved.append(inst)
        else:
            moved.append(cost)
    unplaced = []
    for inst in unmoved:
        cost = place_free(inst, int(os.environ.get("ACCESS_ROWS_WIDE", "30")),
                          int(os.environ.get("ACCESS_SITES_WIDE", "400")))
        if cost is None:
            unplaced.append(inst.getName())
        else:
            moved.append(cost)
    report["new_cells_moved_further_for_pin_access"] = len(unmoved) - len(unplaced)
    unmoved = unplaced
    report["new_cells_moved_for_pin_access"] = len(moved)
    report["pin_access_move_mean_um"] = round(sum(moved) / len(moved) / block.getDbUnitsPerMicron(), 2) if moved else 0
    report["pin_access_move_max_um"] = round(max(moved) / block.getDbUnitsPerMicron(), 2) if moved else 0
    report["new_cells_left_without_pin_access"] = len(unmoved)
    if unmoved:
        print(f"eco_top: {len(unmoved)} new cells without free pin access: {unmoved[:10]}")

tcl("estimate_parasitics -placement")
design.evalTclString("set ::eco_setup [sta::worst_slack -max]")
design.evalTclString("set ::eco_hold [sta::worst_slack -min]")
report["placed_setup_ns"] = round(float(design.evalTclString("return $::eco_setup") or 0), 3)
report["cells_after_repair"] = len([inst for inst in block.getInsts() if inst.getName() not in start_insts])

tcl("global_connect")
tcl("check_placement -verbose")
if os.environ.get("PLACED"):
    design.writeDb(os.environ["PLACED"])
    if os.environ.get("STOP_AFTER_PLACEMENT"):
        json.dump(report, open(os.environ["REPORT"], "w"), indent=1)
        print("eco_top: " + ", ".join(f"{key} {value}" for key, value in report.items()))
        sys.exit(0)

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

final_members = net_members()
changed_nets |= {name for name, members in final_members.items() if start_members.get(name) != members}
rerouted = 0
for name in sorted(changed_nets):
    net = block.findNet(name)
    if net is None:
        continue
    if trunk(net):
        fail(f"trunk net {name} changed")
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    rerouted += 1
report["nets_changed"] = rerouted
# The incremental global route routes the changed nets, and at its end
# gives up the wire of every net that it counts as touched: 399 unchanged nets in E15's
# set-up and 711 with the new cells moved for pin access, none of them
# with a changed connection, and the trunk net clock_tap_10_net among
# them. In the held route the wires of the unchanged nets are detached
# while it runs and put back after it. Without congestion allowed, the global route then stopped
# with GRT-0232; with it, it routes the changed nets around the wires as
# they stand. The antenna rounds' repair allows congestion too: refused,
# it left guides marked as congested, on which the detailed router stopped
# (DRT-0352).
if HELD_ROUTE:
    detached = {}
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed_nets or net.getWire() is None:
            continue
        wire = net.getWire()
        wire.detach()
        detached[net.getName()] = wire
    tcl(f"global_route -end_incremental -allow_congestion -congestion_report_file {os.environ['CONGESTION']}")
    replaced = 0
    for name, wire in detached.items():
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            replaced += 1
        wire.attach(net)
    report["unchanged_wires_kept_through_global_route"] = len(detached)
    if replaced:
        fail(f"the global route gave {replaced} unchanged nets a new wire")
else:
    tcl(f"global_route -end_incremental -congestion_report_file {os.environ['CONGESTION']}")


def write_start_cells():
    # The start cells, for the setup repair of the new cells on the
    # extracted wires (flow/tcl/eco_size.tcl)
    with open(os.path.join(os.path.dirname(os.environ["OUT"]), "start_cells.txt"), "w") as names:
        names.write("".join(f"{name}\n" for name in sorted(start_insts)))


# The held route runs in sessions of its own (flow/py/eco_route_held.py),
# each on this database as the global route leaves it: the router keeps the
# design that it reads at its first call for the rest of a session, so
# held nets that an attempt gives back near its markers go into the next
# attempt before the router's first call. At most ROUTE_ATTEMPTS attempts
# run; the last one is routed to the end whatever it leaves.
if HELD_ROUTE:
    work = os.path.dirname(os.environ["OUT"])
    route_in = os.path.join(work, "route_held_in.odb")
    changed_file = os.path.join(work, "route_held_changed.txt")
    given_file = os.path.join(work, "route_held_given_back.txt")
    attempt_report = os.path.join(work, "route_held.json")
    design.writeDb(route_in)
    with open(changed_file, "w") as names:
        names.write("".join(f"{name}\n" for name in sorted(changed_nets)))
    given_back = set()
    attempts = int(os.environ.get("ROUTE_ATTEMPTS", "2"))
    last = False
    for attempt in range(attempts):
        last = last or attempt == attempts - 1
        with open(given_file, "w") as names:
            names.write("".join(f"{name}\n" for name in sorted(given_back)))
        if os.path.exists(attempt_report):
            os.remove(attempt_report)
        log = os.path.join(work, f"route_held_{attempt + 1}.log")
        result = subprocess.run(["openroad", "-python", "-exit", "-threads", os.environ.get("THREADS", "8"),
                                 "flow/py/eco_route_held.py"],
                                env=dict(os.environ, IN=route_in, CHANGED=changed_file, GIVEN_BACK=given_file,
                                         LAST="1" if last else "0", REPORT=attempt_report),
                                stdout=open(log, "w"), stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(attempt_report):
            fail(f"held route attempt {attempt + 1} failed, see {log}")
        found = json.load(open(attempt_report))
        report[f"route_attempt_{attempt + 1}_markers_beside_routed_nets"] = \
            found["markers_after_hold_pass"] - found["markers_on_held_wires_after_hold_pass"]
        report[f"route_attempt_{attempt + 1}_nets_given_back"] = len(given_back)
        if found["written"]:
            break
        new = set(found["held_nets_to_give_back"]) - given_back
        # With nothing new to give back the next attempt would route as this
        # one did, so it is the last.
        last = not new
        given_back |= new
    report.update({key: value for key, value in found.items() if key not in ("written", "held_nets_to_give_back")})
    report["route_attempts"] = attempt + 1
    os.remove(route_in)
    write_start_cells()
    json.dump(report, open(os.environ["REPORT"], "w"), indent=1)
    print("eco_top: " + ", ".join(f"{key} {value}" for key, value in report.items()))
    if report["antenna_violations"] or report["router_markers"]:
        print(f"eco_top: {report['router_markers']} router markers and {report['antenna_violations']} "
              f"antenna violations left, see {os.environ['DRC']} and {os.environ['ANTENNA']}")
    sys.exit(0)

tcl("source flow/tcl/trunk_hold.tcl")
tcl("source flow/tcl/signal_hold.tcl")
tcl("hold_trunk [trunk_nets]")

route = f"-droute_end_iter {os.environ.get('ROUTE_ITERATIONS', '40')} -output_drc {os.environ['DRC']} -verbose 1"
tcl(f"detailed_route {route}")


def markers():
    # The nets that each marker of the last routing pass names
    if not os.path.exists(os.environ["DRC"]):
        return []
    found = []
    for text in open(os.environ["DRC"]).read().split("violation type")[1:]:
        sources = re.search(r"srcs:([^\n]*)", text)
        found.append(set(re.findall(r"net:(\S+)", sources.group(1))) if sources else set())
    return found


def held(name):
    net = block.findNet(name)
    return net is not None and net.isSpecial()


def on_held_wires_only(names):
    # A marker that names held nets alone lies between the shapes of one
    # start wire standing as special wiring (E18: 179 of 181 markers were
    # spacing markers of one clock net each, where the same wire routed as a
    # net was clean in release 1.0). The router can mend none of them, and
    # they go with the hold.
    return bool(names) and all(held(name) for name in names)


def marked_nets():
    names = set()
    if os.path.exists(os.environ["DRC"]):
        names = set(re.findall(r"net:(\S+)", open(os.environ["DRC"]).read()))
    return [block.findNet(name) for name in sorted(names) if block.findNet(name) is not None]


# The router cleared nothing after its 40th pass in run R5 (five markers
# from there to the 64th). Markers that it leaves are taken up with every
# net on them, and those nets are routed again from their guides.
for attempt in range(2):
    nets = [net for net in marked_nets() if not net.isSpecial() and not trunk(net)]
    if not nets:
        break
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    report[f"nets_rerouted_for_markers_{attempt + 1}"] = len(nets)
    tcl(f"detailed_route {route}")

# Each antenna round reroutes what its diodes touch, in fewer passes.
antenna_route = f"-droute_end_iter 20 -output_drc {os.environ['DRC']} -verbose 1"
tcl(f"""
for {{set round 0}} {{$round < 3}} {{incr round}} {{
    if {{[check_antennas -report_file {os.environ['ANTENNA']}] == 0}} {{
        break
    }}
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    global_connect
    detailed_route {antenna_route}
}}
""")
found = markers()
held_only = sum(1 for names in found if on_held_wires_only(names))
report["markers_on_held_wires_only"] = held_only
tcl(f"""
release_trunk
set ::eco_antennas [check_antennas -report_file {os.environ['ANTENNA']}]
""")

# What is left stands in the step's report, and the ECO's sign-off judges
# it.
report["antenna_violations"] = int(design.evalTclString("return $::eco_antennas") or 0)
report["router_markers"] = len(found) - held_only
if report["antenna_violations"] or report["router_markers"]:
    print(f"eco_top: {report['router_markers']} router markers and {report['antenna_violations']} "
          f"antenna violations left, see {os.environ['DRC']} and {os.environ['ANTENNA']}")

design.writeDb(os.environ["OUT"])
write_start_cells()
json.dump(report, open(os.environ["REPORT"], "w"), indent=1)
print("eco_top: " + ", ".join(f"{key} {value}" for key, value in report.items()))
