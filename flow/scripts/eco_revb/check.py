import argparse
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from model import Model, fraig  # noqa: E402
from netlist import Aig, read_liberty, read_verilog  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--edits", required=True)
parser.add_argument("--names", required=True, help="register names that the database takes")
parser.add_argument("--reva", required=True, help="netlist of the routed revision A database")
parser.add_argument("--revb", required=True, help="synthesized revision B netlist")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--work", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)

liberty = read_liberty(arguments.liberty)
ports, cells, assigns = read_verilog(arguments.reva)
with open(arguments.edits) as stream:
    edits = json.load(stream)

# EDITS ON REVISION A
# The same edits as edit.py makes in the database, on the netlist.
pins_of = {instance: dict(pins) for master, instance, pins in cells}
state = {f"state:{flop['register']}": pins_of[flop["instance"]]["QN"] for flop in edits["flops"]}
for entry in edits["redriven"]:
    del pins_of[entry["instance"]][entry["pin"]]
for cell in edits["cells"]:
    for pin, net in cell["pins"].items():
        pins_of[cell["instance"]][pin] = state.get(net, net)
for flop in edits["flops"]:
    pins_of[flop["instance"]]["D"] = state.get(flop["D"], flop["D"])
for entry in edits["moved"]:
    pins_of[entry["instance"]][entry["pin"]] = entry["net"]
with open(arguments.names) as stream:
    names = dict(line.split() for line in stream if line.strip())
edited = [(master, names.get(instance, instance), pins_of[instance]) for master, instance, pins in cells]

# EVERY COMPARE POINT AGAINST REVISION B
aig = Aig()
states = {}
model_a = Model(aig, "A", ports, edited, assigns, liberty, states)
model_b = Model(aig, "B", *read_verilog(arguments.revb), liberty, states)
sinks_a = model_a.sinks()
sinks_b = model_b.sinks()
keys = sorted(sinks_b)
missing = [key for key in keys if key not in sinks_a]
literals, _ = fraig(aig, [sinks_a.get(key, 0) for key in keys] + [sinks_b[key] for key in keys],
                    os.path.join(arguments.work, "check"))
differ = [keys[i] for i in range(len(keys)) if literals[i] != literals[len(keys) + i]]
print(f"edited revision A against revision B: {len(keys)} compare points, {len(missing)} missing, {len(differ)} differ")
for key in (missing + differ)[:20]:
    print(f"  {key}")
if missing or differ:
    raise SystemExit("the edits do not give revision B")
