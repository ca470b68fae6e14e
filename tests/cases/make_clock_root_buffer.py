import argparse
import os
import re
import sys

# A copy of a routed netlist and its parasitics with one more buffer between the clock port and
# the root of the tree, which delays every register's clock by that buffer's delay. The buffer
# stands at the root buffer's input, so the port's wire keeps its parasitics.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--parasitics", required=True, help="folder of CORNER.spef")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--port", default="clk")
parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
parser.add_argument("--out", required=True)
args = parser.parse_args()

buffer_name = "clk_root_late_buffer"
net_name = "clk_root_late"
os.makedirs(args.out, exist_ok=True)

# NETLIST
with open(args.netlist) as source:
    text = source.read()
loads = list(re.finditer(r"^ (\S+) (\S+) \(([^;]*?)\.(\w+)\(" + re.escape(args.port) + r"\)", text, re.M | re.S))
if len(loads) != 1:
    sys.exit(f"error: port {args.port} reaches {len(loads)} cells in {args.netlist}, expected the root buffer alone")
root = loads[0]
root_cell, root_name, root_pin = root.group(1), root.group(2), root.group(4)
start = root.start(4) - 1
connection = f".{root_pin}({args.port})"
text = text[:start] + f".{root_pin}({net_name})" + text[start + len(connection):]
declaration = re.search(r"^ wire ", text, re.M)
if declaration is None or not text.rstrip().endswith("endmodule"):
    sys.exit(f"error: {args.netlist} has no wire declarations or no endmodule")
text = text[:declaration.start()] + f" wire {net_name};\n" + text[declaration.start():]
text = text.rstrip()[:-len("endmodule")] + f" {args.cell} {buffer_name} (.A({args.port}),\n    .Y({net_name}));\nendmodule\n"
with open(os.path.join(args.out, os.path.basename(args.netlist)), "w") as target:
    target.write(text)
print(f"{buffer_name} ({args.cell}) drives {root_name}/{root_pin} ({root_cell}) from port {args.port}")

# PARASITICS
# The port's net now ends at the new buffer's input. The new net from its output to the root
# buffer is short, as for a buffer placed beside the root.
for corner in args.corners:
    source_path = os.path.join(args.parasitics, f"{corner}.spef")
    target_path = os.path.join(args.out, f"{corner}.spef")
    highest = 0
    root_index = None
    section = None
    port_net = False
    edited = 0
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map":
                entry = re.match(r"^\*(\d+) (\S+)$", line)
                if entry:
                    highest = max(highest, int(entry.group(1)))
                    if entry.group(2) == root_name:
                        root_index = entry.group(1)
                elif line.strip() == "":
                    continue
                else:
                    if root_index is None:
                        sys.exit(f"error: {source_path} does not name {root_name}")
                    buffer_index = str(highest + 1)
                    net_index = str(highest + 2)
                    target.write(f"*{buffer_index} {buffer_name}\n*{net_index} {net_name}\n\n")
                    section = None
            if line.startswith("*P ") and line.split()[1] == args.port and section is None:
                port_net = True
            if port_net:
                root_node = f"*{root_index}:{root_pin}"
                if root_node in line:
                    line = line.replace(root_node, f"*{buffer_index}:A").replace(f"*D {root_cell}", f"*D {args.cell}")
                    edited += 1
                if line.startswith("*END"):
                    port_net = False
                    target.write(line)
                    target.write(f"\n*D_NET *{net_index} 0.0005\n*CONN\n*I *{buffer_index}:Y O *D {args.cell}\n"
                                 f"*I {root_node} I *D {root_cell}\n*CAP\n1 *{buffer_index}:Y 0.00025\n"
                                 f"2 {root_node} 0.00025\n*RES\n1 *{buffer_index}:Y {root_node} 2.0\n*END\n")
                    continue
            target.write(line)
    if not edited:
        sys.exit(f"error: {source_path} has no net from port {args.port} to {root_name}/{root_pin}")
    print(f"{target_path}: port net moved to {buffer_name}/A in {edited} lines, net {net_name} added")
