import argparse
import collections
import re
import sys

from odb_common import load

NAME = "hold-classes"
HOLD = re.compile(r"^hold\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--earlier", nargs="*", default=[], help="stage=db of earlier stages, oldest first")
parser.add_argument("--tag", default="")
args = parser.parse_args()


def hold_names(block):
    return {inst.getName() for inst in block.getInsts() if HOLD.match(inst.getName())}


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# the clock gate above a register, or its leaf net on the ungated tree,
# as the scan stitch groups them
def branch_of(inst, cache):
    clock = inst.findITerm("CLK")
    leaf = clock.getNet() if clock else None
    if leaf is None:
        return None
    if leaf.getName() in cache:
        return cache[leaf.getName()]
    branch = leaf.getName()
    net = leaf
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            break
        if driver.getInst().getMaster().getName().startswith("ICG"):
            branch = driver.getInst().getName()
            break
        source = driver.getInst().findITerm("A")
        net = source.getNet() if source else None
    cache[leaf.getName()] = branch
    return branch


def read_chains(path):
    previous = {}
    last = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"{NAME}: FAIL, cannot read {path}: {error}")
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            last = None
            continue
        if len(fields) != 3:
            sys.exit(f"{NAME}: FAIL, unparsed chain line: {line}")
        instance = fields[2]
        previous[instance] = last
        last = instance
    if not previous:
        sys.exit(f"{NAME}: FAIL, no flops in {path}")
    return previous


db, block = load(args.db, NAME)
previous = read_chains(args.chains)
names = hold_names(block)
if not names:
    sys.exit(f"{NAME}: FAIL, no hold buffers in {args.db}")

# stage of each buffer: the first earlier database that holds it
stage_of = {}
for entry in args.earlier:
    stage, path = entry.split("=", 1)
    _, earlier = load(path, NAME)
    for name in hold_names(earlier):
        if name in names and name not in stage_of:
            stage_of[name] = stage
for name in names:
    stage_of.setdefault(name, "last")

# timing endpoints that each buffer reaches forward through buffers and
# logic: scan inputs, sram inputs, other register or gate inputs, ports
def endpoint_kind(iterm, sink, branch_cache):
    master = sink.getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return "sram"
    if pin == "SI" and master.getName().startswith("SDF"):
        before = previous.get(sink.getName().replace("\\", ""))
        if before is None:
            return "scan_port"
        here = branch_of(sink, branch_cache)
        there = branch_of(block.findInst(before), branch_cache) if block.findInst(before) else None
        return "scan_inside" if here == there else "scan_crossing"
    return "logic"


DEPTH = 12
branch_cache = {}
classes = collections.Counter()
for name in sorted(names):
    inst = block.findInst(name)
    kinds = set()
    frontier = [output_net(inst)]
    visited = set()
    for depth in range(DEPTH):
        following = []
        for net in frontier:
            if net is None or net.getName() in visited:
                continue
            visited.add(net.getName())
            if net.getBTerms():
                kinds.add("port")
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                sink = iterm.getInst()
                master = sink.getMaster()
                if master.isBlock() or master.isSequential():
                    kinds.add(endpoint_kind(iterm, sink, branch_cache))
                else:
                    following.append(output_net(sink))
        frontier = following
        if not frontier:
            break
    if frontier:
        kinds.add("deep")
    if not kinds:
        kinds = {"unloaded"}
    kind = min(kinds) if len(kinds) == 1 else "mixed"
    classes[(stage_of[name], kind)] += 1

stages = [entry.split("=", 1)[0] for entry in args.earlier] + ["last"]
kinds = sorted({kind for _, kind in classes})
print(f"{NAME} {args.tag}: {len(names)} hold buffers in {args.db}")
print("stage " + " ".join(kinds) + " total")
for stage in stages:
    row = [classes[(stage, kind)] for kind in kinds]
    print(f"HOLD {args.tag} {stage} " + " ".join(f"{kind}={count}" for kind, count in zip(kinds, row)) + f" total={sum(row)}")
row = [sum(classes[(stage, kind)] for stage in stages) for kind in kinds]
print(f"HOLD {args.tag} all " + " ".join(f"{kind}={count}" for kind, count in zip(kinds, row)) + f" total={sum(row)}")
