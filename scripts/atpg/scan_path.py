from collections import defaultdict

from model import INPUT_PAD, LATCH_CELLS

SCAN_ENABLE_PORT = "scan_en"

# Groups in report order, with their titles
GROUPS = [
    ("scan data", "scan data inputs (SCD)"),
    ("scan data cells", "scan-only buffers, lockup latch D and Q"),
    ("scan enable", "scan-enable loads (SCE)"),
    ("scan enable cells", "scan_en pad, buffers and inverters"),
]


class Netlist:
    def __init__(self, base):
        self.cell = {}
        self.inputs = defaultdict(list)     # instance -> input pins with a fault
        self.outputs = defaultdict(list)    # instance -> output pins with a fault
        self.driver = {}                    # net -> (instance, pin)
        self.readers = defaultdict(list)    # net -> [(instance, pin)]
        for fault in base.faults:
            if fault.stuck:
                continue
            self.cell[fault.instance] = fault.cell
            net = base.pin_nets.get((fault.instance, fault.pin))
            # A pin whose every model site is a node output drives its net.
            if all(position < 0 for _, position in fault.sites):
                self.outputs[fault.instance].append(fault.pin)
                if net is not None:
                    self.driver[net] = (fault.instance, fault.pin)
            else:
                self.inputs[fault.instance].append(fault.pin)
                if net is not None:
                    self.readers[net].append((fault.instance, fault.pin))
        self.pin_nets = base.pin_nets

    def passes(self, instance):
        return (len(self.inputs[instance]) == 1 and len(self.outputs[instance]) == 1
                and not self.cell[instance].startswith("sg13g2_IOPad"))

    def pins(self, instance):
        return [(instance, pin) for pin in self.inputs[instance] + self.outputs[instance]]

    def output_net(self, instance):
        return self.pin_nets.get((instance, self.outputs[instance][0]))


# The scan_en pad and every buffer and inverter that it reaches, then the pins that they feed.
def scan_enable_tree(netlist, base):
    pads = [instance for instance, cell in netlist.cell.items()
            if cell == INPUT_PAD and base.pin_nets.get((instance, "pad")) == SCAN_ENABLE_PORT]
    groups = {}
    nets = []
    for pad in pads:
        groups[(pad, "p2c")] = "scan enable cells"
        nets.append(base.pin_nets.get((pad, "p2c")))
    seen = set(nets)
    while nets:
        net = nets.pop()
        for instance, pin in netlist.readers.get(net, []):
            if netlist.passes(instance):
                for key in netlist.pins(instance):
                    groups[key] = "scan enable cells"
                following = netlist.output_net(instance)
                if following is not None and following not in seen:
                    seen.add(following)
                    nets.append(following)
            else:
                groups[(instance, pin)] = "scan enable"
    return groups


# SCD pins, the data pins of the lockup latches, and buffers and inverters whose output reaches nothing else. The
# latches' clock and reset pins stay out, and so does the clock tree that drives them.
def scan_data_path(netlist):
    groups = {}
    for instance, pins in netlist.inputs.items():
        if "SCD" in pins:
            groups[(instance, "SCD")] = "scan data"
        if LATCH_CELLS.match(netlist.cell[instance]):
            for pin in ("D", "Q"):
                groups[(instance, pin)] = "scan data cells"
    changed = True
    while changed:
        changed = False
        for instance in netlist.cell:
            if not netlist.passes(instance) or (instance, netlist.inputs[instance][0]) in groups:
                continue
            readers = netlist.readers.get(netlist.output_net(instance), [])
            if readers and all(groups.get(key, "").startswith("scan data") for key in readers):
                for key in netlist.pins(instance):
                    groups[key] = "scan data cells"
                changed = True
    return groups


def scan_path_pins(base):
    netlist = Netlist(base)
    groups = scan_data_path(netlist)
    for key, group in scan_enable_tree(netlist, base).items():
        groups.setdefault(key, group)
    return groups
