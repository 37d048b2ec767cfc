import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import open_design, tcl
import spares

input_database, output_database, stage_dir = sys.argv[1:4]
tech, design = open_design(database=input_database)
block = design.getBlock()
db = design.getDb()

core_chains = int(os.environ["SCAN_CHAINS_CLK"])
port_buffer = db.findMaster(os.environ["SCAN_PORT_BUFFER"])
scan_flop = os.environ["SCAN_FLOP"]


# CLOCK DOMAINS
# Each flop's clock is traced back through clock gates and buffers to its port.
def clock_port(net):
    for hop in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        source = "CLK" if inst.getMaster().getName().startswith("ICG") else None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                  and (source is None or iterm.getMTerm().getName() == source)]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# Spare flops stay off the chains with their inputs tied.
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith(scan_flop) and not spares.is_spare(inst)]
domains = {}
for inst in flops:
    port = clock_port(inst.findITerm("CLK").getNet())
    if port not in ("clk", "ring_clk"):
        sys.exit(f"scan_stitch: {inst.getName()} is clocked from {port}")
    domains.setdefault(port, []).append(inst)

# A synchronizer's first stage must never drive a scan output, since that
# would carry an unsynchronized crossing out of the block.
first_stages = {inst.getName() for inst in flops if inst.getName().endswith("first_stage$_DFF_P_")}


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# CHAIN ORDER
# Flops are cut by x into strips of equal count, one chain a strip. The scan
# ports sit on the south edge, so each chain runs north up the strip's west
# half and back south down its east half.
def strips(insts, count):
    ordered = sorted(insts, key=lambda inst: (centre(inst)[0], centre(inst)[1]))
    size, extra = divmod(len(ordered), count)
    result = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        result.append(ordered[start:end])
        start = end
    return result


def loop(strip):
    by_x = sorted(strip, key=lambda inst: centre(inst)[0])
    half = len(by_x) // 2
    north = sorted(by_x[:half], key=lambda inst: centre(inst)[1])
    south = sorted(by_x[half:], key=lambda inst: -centre(inst)[1])
    chain = north + south
    position = len(chain) - 1
    while chain[position].getName() in first_stages:
        position -= 1
    chain.append(chain.pop(position))
    return chain


chains = [loop(strip) for strip in strips(domains["clk"], core_chains)]
chains.append(loop(domains["ring_clk"]))
clocks = ["clk"] * core_chains + ["ring_clk"]


# PORT BUFFERS
# Each scan port gets a buffer beside its pin, so that every switching port
# has one. The scan outputs were tied low in the RTL and leave the tie net.
def pin_point(bterm):
    box = bterm.getBPins()[0].getBBox()
    core = block.getCoreArea()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - port_buffer.getWidth())
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - port_buffer.getHeight())
    return x, y


def add_buffer(name, input_net, output_net, bterm):
    buffer = odb.dbInst_create(block, port_buffer, name)
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    buffer.setLocation(*pin_point(bterm))
    buffer.setPlacementStatus("PLACED")
    return buffer


def new_net(name):
    net = block.findNet(name)
    if net is not None:
        net.rename(name + "_tie")
    return odb.dbNet_create(block, name)


rows = []
for index, (chain, clock) in enumerate(zip(chains, clocks)):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")

    port_net = scan_in.getNet()
    if port_net is None:
        port_net = new_net(f"scan_in[{index}]")
        scan_in.connect(port_net)
    chain_net = odb.dbNet_create(block, f"scan_chain{index}_in")
    add_buffer(f"scan_in_buffer{index}", port_net, chain_net, scan_in)

    for position, inst in enumerate(chain):
        inst.findITerm("SI").connect(chain_net)
        chain_net = inst.findITerm("QN").getNet()
        rows.append((index, position, inst.getName(), clock, position % 2))

    scan_out.disconnect()
    port_net = new_net(f"scan_out[{index}]")
    scan_out.connect(port_net)
    add_buffer(f"scan_out_buffer{index}", chain_net, port_net, scan_out)

lengths = [len(chain) for chain in chains]
print(f"scan_stitch: {len(flops)} flops in {len(chains)} chains, lengths {lengths[:core_chains]} on clk and {lengths[-1]} on ring_clk")
ends = [chain[-1].getName() for chain in chains if chain[-1].getName() in first_stages]
if ends:
    sys.exit(f"scan_stitch: chains end on synchronizer first stages {ends}")

# CHAIN VIEW
# A chain inverts at every flop, because the scan flop has only QN. The
# inverted column is 1 where a flop holds the complement of the bit that
# entered at scan_in, and scan_out carries the last flop's QN.
with open(os.path.join(stage_dir, "scan_chains.tsv"), "w") as file:
    file.write("chain\tposition\tinstance\tclock\tinverted\n")
    for row in rows:
        file.write("\t".join(str(value) for value in row) + "\n")

# LEGALIZE
tcl(design, "global_connect")
tcl(design, "detailed_placement")
tcl(design, "check_placement")
tcl(design, f"write_verilog {os.path.join(stage_dir, 'ttag.v')}")
design.writeDb(output_database)
