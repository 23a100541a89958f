import os
import re
import sys
import time

from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import edit  # noqa: E402
from edit import wire_geometry  # noqa: E402

started = time.time()
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_GLOBAL_DB"])
block = design.getBlock()
with open(os.environ["ECO_CHANGED_NETS"]) as stream:
    changed = set(stream.read().split())
tcl = design.evalTclString
tcl(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")

# CLOCK RULES OFF FOR DETAILED ROUTING
# The clock nets keep CTS_NDR_* (double spacing) and reach their pins through
# tapered wire, which the router allows while it routes but not when it reads the
# wires back. In a session on the routed block it reports about 705 spacing
# markers between those pin tapers and the power rails on M1 and M2, and never
# clears them. The rules are therefore taken off here and put back before the
# database is written.
clock_rules = {}
clock_wires = {}
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is not None and net.getWire() is not None:
        clock_rules[net.getName()] = rule
        clock_wires[net.getName()] = wire_geometry(net.getWire())
        net.setNonDefaultRule(None)
print(f"non-default rules off on {len(clock_rules)} nets", flush=True)

# DETAILED ROUTING
# Should the router still stop on a pin without an access point (DRT-1231), that
# pin's net loses its wires too and the router starts again from the first pass.
# The error can end the router without reaching Python, and then no wire is
# written back, so the log is read after every call.
log_path = os.environ["ECO_LOG"]
for attempt in range(4):
    seen = os.path.getsize(log_path) if os.path.exists(log_path) else 0
    failure = None
    try:
        tcl(f"detailed_route -droute_end_iter {os.environ['ECO_ROUTE_PASSES']} "
            f"-output_drc {os.environ['ECO_WORK']}/route_drc.rpt -drc_report_iter_step 1 -verbose 1")
    except Exception as error:
        failure = error
    sys.stdout.flush()
    time.sleep(10)
    with open(log_path, errors="replace") as stream:
        stream.seek(seen)
        pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", stream.read())
    if not pins:
        if failure is not None:
            raise failure
        break
    nets = set()
    for pin in pins:
        instance, term = pin.replace("\\", "").rsplit("/", 1)
        net = edit.find_instance(block, instance).findITerm(term).getNet()
        nets.add(net.getName())
    print(f"attempt {attempt}: pins without access {' '.join(pins)}, rerouting {' '.join(sorted(nets))}", flush=True)
    edit.destroy_wires(block, nets)
    changed |= nets
print(f"detailed route done, {time.time() - started:.0f} s", flush=True)

for name, rule in clock_rules.items():
    block.findNet(name).setNonDefaultRule(rule)
rewired = sorted(name for name in clock_rules if block.findNet(name).getWire() is None
                 or wire_geometry(block.findNet(name).getWire()) != clock_wires[name])
print(f"non-default rules back on {len(clock_rules)} nets, {len(rewired)} of them rewired by the router: "
      f"{' '.join(rewired[:20])}", flush=True)

# A changed net without wires would only show as an open at LVS.
unrouted = sorted(name for name in changed if block.findNet(name) is not None
                  and block.findNet(name).getWire() is None
                  and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1)
if unrouted:
    raise SystemExit(f"{len(unrouted)} changed nets have no wires, among them {' '.join(unrouted[:5])}")
design.writeDb(os.environ["ECO_ROUTED_DB"])
