# ============================================================================
# eco_diff.py
# Registers whose next state an ECO changes
# ============================================================================

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

# Each signal is one integer of LANES bits, one random vector a bit.
LANES = 1 << 18
MASK = (1 << LANES) - 1

GATES = {
    "$_NOT_": lambda v: ~v["A"],
    "$_BUF_": lambda v: v["A"],
    "$_AND_": lambda v: v["A"] & v["B"],
    "$_OR_": lambda v: v["A"] | v["B"],
    "$_XOR_": lambda v: v["A"] ^ v["B"],
    "$_NAND_": lambda v: ~(v["A"] & v["B"]),
    "$_NOR_": lambda v: ~(v["A"] | v["B"]),
    "$_XNOR_": lambda v: ~(v["A"] ^ v["B"]),
    "$_ANDNOT_": lambda v: v["A"] & ~v["B"],
    "$_ORNOT_": lambda v: v["A"] | ~v["B"],
    "$_MUX_": lambda v: (v["A"] & ~v["S"]) | (v["B"] & v["S"]),
}


def fail(message):
    sys.exit(f"eco_diff: {message}")


# ----------------------------------------------------------------------------
# Flat gate netlists
# ----------------------------------------------------------------------------

def flatten(netlist, cells_lib, blackbox_lib, top, out):
    names = out.with_suffix(".names.json")
    script = (f"read_liberty -ignore_miss_func {cells_lib}; read_liberty -lib {blackbox_lib}; "
              f"read_verilog {netlist}; hierarchy -top {top}; write_json {names}; setattr -set keep 1 {top}/w:*; "
              f"flatten; opt_clean; write_json {out}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not flatten {netlist}:\n{result.stderr[-2000:]}")
    module = json.load(open(out))["modules"][top]
    module["top_names"] = sorted(json.load(open(names))["modules"][top]["netnames"])
    return module


# Liberty flops come in as one storage flop for IQ and one for IQN, inside a
# cell that flattening names as the prefix of every gate.
def register_of(cell_name):
    match = re.match(r"^\$flatten\\(.*)\.\$auto\$liberty", cell_name)
    return match.group(1) if match else None


class Design:
    def __init__(self, module):
        self.drivers = {}
        self.registers = {}
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = f"port:{name}[{index}]"
        self.named = {}
        for name in module["top_names"]:
            bits = module["netnames"].get(name, {}).get("bits", [])
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.named[f"{name}[{index}]" if len(bits) > 1 else name] = bit
        true_outputs = set()
        for name, net in module["netnames"].items():
            if name.endswith(".IQ"):
                true_outputs.update(net["bits"])
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind.startswith("$_DFF_") or kind.startswith("$_DFFE_") or kind.startswith("$_SDFF"):
                register = register_of(name)
                if register is None:
                    fail(f"flop {name} lies outside a library cell")
                q = cell["connections"]["Q"][0]
                inverted = q not in true_outputs
                key = f"reg:{register}"
                self.drivers[q] = ("leaf", key, inverted)
                if not inverted:
                    self.registers[register] = cell["connections"]["D"][0]
            elif kind in GATES:
                output = cell["connections"]["Y"][0]
                self.drivers[output] = ("gate", kind, {pin: bits[0] for pin, bits in cell["connections"].items()
                                                        if pin != "Y"})
            elif kind == "$scopeinfo":
                continue
            elif kind.startswith("$"):
                fail(f"cell {name} of kind {kind} has no model here")
            else:
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        for index, bit in enumerate(bits):
                            self.drivers[bit] = ("leaf", f"box:{name}.{pin}[{index}]", False)

    def value(self, bit, leaves, memo):
        if bit in ("0", "1"):
            return 0 if bit == "0" else MASK
        if bit in ("x", "z"):
            return leaves.setdefault("const:x", random.getrandbits(LANES))
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in ("0", "1", "x", "z"):
                memo[current] = self.value(current, leaves, memo)
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                key = self.inputs.get(current, f"undriven:{current}")
                memo[current] = leaves.setdefault(key, random.getrandbits(LANES))
                stack.pop()
            elif driver[0] == "leaf":
                word = leaves.setdefault(driver[1], random.getrandbits(LANES))
                memo[current] = ~word & MASK if driver[2] else word
                stack.pop()
            else:
                pending = [pin_bit for pin_bit in driver[2].values() if pin_bit not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                function = GATES[driver[1]]
                memo[current] = function({pin: memo[pin_bit] for pin, pin_bit in driver[2].items()}) & MASK
                stack.pop()
        return memo[bit]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--blackbox", required=True)
    parser.add_argument("--final", required=True, help="netlist of the routed start database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    random.seed(1)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    before = Design(flatten(arguments.before, arguments.cells, arguments.blackbox, arguments.top,
                            work / "before_flat.json"))
    after = Design(flatten(arguments.after, arguments.cells, arguments.blackbox, arguments.top,
                           work / "after_flat.json"))

    leaves = {}
    memo_before = {}
    memo_after = {}
    changed = []
    for register in sorted(set(before.registers) & set(after.registers)):
        if before.value(before.registers[register], leaves, memo_before) != \
                after.value(after.registers[register], leaves, memo_after):
            changed.append(register)
    # Nets of the routed netlist that carry the same function as a net of
    # the new netlist, on the same vectors, so that the patch can take them
    # in place of copying their cones. Constant signatures are left out.
    final = Design(flatten(arguments.final, arguments.cells, arguments.blackbox, arguments.top,
                           work / "final_flat.json"))
    memo_final = {}
    by_signature = {}
    for name, bit in final.named.items():
        signature = final.value(bit, leaves, memo_final)
        if signature not in (0, MASK):
            by_signature.setdefault(hash(signature), []).append((name, signature))
    matches = {}
    inverted = {}
    for name, bit in after.named.items():
        signature = after.value(bit, leaves, memo_after)
        same = [other for other, value in by_signature.get(hash(signature), []) if value == signature]
        if same:
            matches[name] = sorted(same)
            continue
        complement = ~signature & MASK
        opposite = [other for other, value in by_signature.get(hash(complement), []) if value == complement]
        if opposite:
            inverted[name] = sorted(opposite)

    # A changed register whose new next state is its old one combined with
    # one net of the new netlist by an OR, AND or XOR is patched with that
    # gate, and the old logic keeps driving it.
    final_cells = json.load(open((work / "final_flat.json").with_suffix(".names.json")))["modules"][arguments.top]
    final_names = {}
    for name, net in final_cells["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            final_names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)
    after_signatures = {name: after.value(bit, leaves, memo_after) for name, bit in after.named.items()}
    rectify = {}
    for register in changed:
        cell = final_cells["cells"].get(register)
        if cell is None or "D" not in cell["connections"]:
            continue
        old_net = final_names.get(cell["connections"]["D"][0])
        if old_net is None or old_net not in final.named:
            continue
        old = final.value(final.named[old_net], leaves, memo_final)
        new = after.value(after.registers[register], leaves, memo_after)
        forms = {"or": [], "and": [], "xor": []}
        for name, signature in after_signatures.items():
            if signature in (0, MASK):
                continue
            if old | signature == new:
                forms["or"].append(name)
            if old & signature == new:
                forms["and"].append(name)
            if old ^ signature == new:
                forms["xor"].append(name)
        rectify[register] = {"old_net": old_net, **forms}
    del memo_final

    added = sorted(set(after.registers) - set(before.registers))
    removed = sorted(set(before.registers) - set(after.registers))

    result = {"changed": changed, "added": added, "removed": removed,
              "registers_before": len(before.registers), "registers_after": len(after.registers),
              "random_vectors": LANES, "matches": matches,
              "inverted": inverted, "rectify": rectify}
    json.dump(result, open(arguments.out, "w"), indent=1)
    print(f"eco_diff: {len(before.registers)} registers before, {len(after.registers)} after, "
          f"{len(added)} added, {len(removed)} removed, {len(changed)} with a changed next state, "
          f"{len(matches)} nets of the new netlist found in the routed one, {len(inverted)} inverted")


if __name__ == "__main__":
    main()
