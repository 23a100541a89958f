import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import edit  # noqa: E402

started = time.time()
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_BASE_DB"])
block = design.getBlock()
with open(os.environ["ECO_EDITS"]) as stream:
    edits = json.load(stream)


def tcl(command):
    design.evalTclString(command)


def destroy_wires(names):
    count = 0
    for name in sorted(names):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            count += 1
    return count


# EDITS UNDER INCREMENTAL GLOBAL ROUTING
# The spares are wired in inside the incremental session, because the global
# router gives guides only to the nets that it sees change there. With the edits
# made before the session, the changed nets got no guides and the detailed router
# left them open. Each changed net loses its wires and is routed again whole.
minimum = os.environ["MIN_ROUTING_LAYER"]
maximum = os.environ["MAX_ROUTING_LAYER"]
tcl(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")
tcl(f"set_routing_layers -signal {minimum}-{maximum} -clock {os.environ['MIN_CLK_ROUTING_LAYER']}-{maximum}")
tcl("global_route -start_incremental -allow_congestion")
changed = edit.apply(block, edits)
removed = destroy_wires(changed)
tcl(f"global_route -end_incremental -allow_congestion -congestion_report_file {os.environ['ECO_WORK']}/congestion.rpt")
with open(os.environ["ECO_CHANGED_NETS"], "w") as stream:
    stream.write("\n".join(sorted(changed)) + "\n")
print(f"ECO netlist: {len(edits['cells'])} spare gates, {len(edits['flops'])} spare flops, "
      f"{len(edits['redriven'])} re-driven nets, {len(edits['moved'])} moved pins, {len(changed)} changed nets, "
      f"{removed} wires removed, {time.time() - started:.0f} s", flush=True)

# DETAILED ROUTING
# On the routed block the router can stop on a pin of an untouched net that has
# lost its access point (DRT-1231). That net loses its wires too, and the router
# runs again.
# The error can also end the router in a later pass without reaching Python, in
# which case no wire is written back, so the log is read after every call.
log_path = os.environ["ECO_LOG"]
for attempt in range(4):
    seen = os.path.getsize(log_path) if os.path.exists(log_path) else 0
    failure = None
    try:
        tcl(f"detailed_route -droute_end_iter {os.environ['ECO_ROUTE_PASSES']} "
            f"-output_drc {os.environ['ECO_WORK']}/route_drc.rpt -verbose 1")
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
    destroy_wires(nets)
    changed |= nets
print(f"detailed route done, {time.time() - started:.0f} s", flush=True)

# A changed net without wires would only show as an open at LVS.
unrouted = sorted(name for name in changed if block.findNet(name) is not None
                  and block.findNet(name).getWire() is None
                  and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1)
if unrouted:
    raise SystemExit(f"{len(unrouted)} changed nets have no wires, among them {' '.join(unrouted[:5])}")
design.writeDb(os.environ["ECO_ROUTED_DB"])
