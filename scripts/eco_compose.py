"""Target netlist of the ECO: the resynthesized netlist with the cones of some
registers taken from the layout's own netlist, so that logic which the change
leaves alone keeps its structure."""
import re
import sys

def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[(),.;=\[\]:{}]|\S")

def parse(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    header, body = text.split(";", 1)
    statements = body.split(";")
    design = {"header": header, "decls": [], "insts": {}, "order": [], "assigns": []}
    for statement in statements:
        s = statement.strip()
        if not s or s == "endmodule":
            continue
        if s.startswith("endmodule"):
            continue
        first = s.split(None, 1)[0]
        if first in ("input", "output", "wire", "inout"):
            design["decls"].append(s)
            continue
        if first == "assign":
            design["assigns"].append(s)
            continue
        tokens = TOKEN.findall(s)
        master, name = tokens[0], tokens[1]
        pins = {}
        i = 2
        while i < len(tokens):
            if tokens[i] == ".":
                pin = tokens[i + 1]
                j = i + 3
                depth = 1
                net = []
                while depth:
                    if tokens[j] == "(":
                        depth += 1
                    elif tokens[j] == ")":
                        depth -= 1
                        if not depth:
                            break
                    net.append(tokens[j])
                    j += 1
                if net and net[0] == "{":
                    pins[pin] = [t for t in net[1:-1] if t != ","]
                else:
                    pins[pin] = "".join(net) if net else None
                i = j + 1
            else:
                i += 1
        design["insts"][name] = (master, pins)
        design["order"].append(name)
    return design

def bits(pins):
    # pin connections bit by bit, a concatenation giving its first element the top bit
    for pin, net in pins.items():
        if isinstance(net, list):
            for index, element in enumerate(net):
                yield "%s[%d]" % (pin, len(net) - 1 - index), element
        else:
            yield pin, net

def norm(name):
    return name.lstrip("\\").replace("\\", "")

def main():
    layout_path, synth_path, out_path, pattern = sys.argv[1:5]
    lefs = sys.argv[5:]
    outputs = read_lef_outputs(lefs)
    layout = parse(layout_path)
    synth = parse(synth_path)
    sequential = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)")

    def is_boundary(master):
        return bool(sequential.match(master)) or master not in outputs or master.startswith(("qht_tile", "fakeregfile"))

    # drivers of the layout's nets
    driver = {}
    for name, (master, pins) in layout["insts"].items():
        for pin, net in bits(pins):
            if net is not None and pin in outputs.get(master, ()):
                driver[net] = (name, pin)
    synth_by_norm = {norm(n): n for n in synth["insts"]}
    synth_pin_net = {}

    # registers whose cones stay as the layout has them
    keep = re.compile(pattern)
    roots = []
    for name, (master, pins) in layout["insts"].items():
        if sequential.match(master) and keep.match(norm(name)):
            for pin in pins:
                if pin not in ("CLK", "SE", "SI") and pin not in outputs.get(master, ()) and pins[pin]:
                    roots.append((name, pin, pins[pin]))

    new_roots = []
    # Every clock pin keeps the layout's clock network, tree and mux included,
    # which the resynthesized netlist has in another form.
    for name, (master, pins) in layout["insts"].items():
        for pin, net in pins.items():
            if not net or isinstance(net, list):
                continue
            if (sequential.match(master) and pin == "CLK") or (master.startswith(("qht_tile", "fakeregfile")) and pin in ("clk", "wclk", "rclk")):
                if (name, pin, net) not in roots:
                    roots.append((name, pin, net))

    # Registers that only the target has take the clock and scan enable of a
    # layout register of their own module.
    layout_by_norm = {norm(n): n for n in layout["insts"]}
    for name, (master, pins) in synth["insts"].items():
        if not sequential.match(master) or norm(name) in layout_by_norm:
            continue
        module = norm(name).split(".")[0] + "."
        reference = next((n for n in layout["insts"] if norm(n).startswith(module)
                          and layout["insts"][n][0].startswith("SDFH")), None)
        if reference is None:
            raise SystemExit("no layout register beside %s" % name)
        for pin in ("CLK", "SE"):
            if pin in pins:
                new_roots.append((name, pin, layout["insts"][reference][1][pin]))

    copied = {}
    net_map = {}
    new_nets = set()

    def synth_net_of(inst, pin):
        target = synth_by_norm.get(norm(inst))
        if target is None:
            raise SystemExit("no instance %s in the synthesized netlist" % inst)
        master, pins = synth["insts"][target]
        bus = re.match(r"(.*)\[(\d+)\]$", pin)
        if pin not in pins and bus and isinstance(pins.get(bus.group(1)), list):
            elements = pins[bus.group(1)]
            return elements[len(elements) - 1 - int(bus.group(2))]
        net = pins.get(pin)
        if net is None:
            net = "eco1k_" + re.sub(r"\W", "_", norm(inst)) + "_" + pin
            pins[pin] = net
            new_nets.add(net)
        return net

    def map_net(net):
        if net in net_map:
            return net_map[net]
        if re.match(r"\d+'", net):
            net_map[net] = net
            return net
        source = driver.get(net)
        if source is None:
            # a port, kept by its own name
            net_map[net] = net
            return net
        inst, pin = source
        master = layout["insts"][inst][0]
        if is_boundary(master):
            mapped = synth_net_of(inst, pin)
        else:
            mapped = "eco1k_" + re.sub(r"\W", "_", norm(net))
            new_nets.add(mapped)
        net_map[net] = mapped
        if not is_boundary(master) and inst not in copied:
            copied[inst] = None
            pending.append(inst)
        return mapped

    pending = []
    for name, pin, net in roots + new_roots:
        map_net(net)
    while pending:
        inst = pending.pop()
        master, pins = layout["insts"][inst]
        copied[inst] = (master, {pin: ([map_net(n) for n in net] if isinstance(net, list) else (map_net(net) if net else None)) for pin, net in pins.items()})

    for name, pin, net in new_roots:
        synth["insts"][name][1][pin] = net_map[net]

    # the kept registers read the copied cones
    for name, pin, net in roots:
        target = synth_by_norm.get(norm(name))
        if target is None:
            raise SystemExit("no register %s in the synthesized netlist" % name)
        synth["insts"][target][1][pin] = net_map[net]

    # Cells and nets of the target that no register, block or port names get
    # names of their own, so that none pairs by chance with a layout cell.
    ports = set()
    for decl in synth["decls"]:
        words = decl.replace(",", " ").split()
        if words[0] in ("input", "output", "inout"):
            ports.update(w for w in words[1:] if not w.startswith("["))
    renamed = {}
    used = set()

    def net_name(net):
        if net is None or re.match(r"\d+'", net):
            return net
        base = norm(net).split("[")[0]
        if base in ports:
            return net
        if net not in renamed:
            name = "eco1s_" + re.sub(r"\W", "_", norm(net))
            while name in used:
                name += "_"
            used.add(name)
            renamed[net] = name
        return renamed[net]

    def cell_name(name, master):
        if sequential.match(master) or master not in outputs or master.startswith(("qht_tile", "fakeregfile")):
            return name
        return "eco1s_" + re.sub(r"\W", "_", norm(name))

    with open(out_path, "w") as out:
        out.write("// generated by the ECO's target composition; do not edit\n")
        out.write(synth["header"] + ";\n")
        for decl in synth["decls"]:
            if decl.split(None, 1)[0] in ("input", "output", "inout"):
                out.write(" " + decl + ";\n")
        body = []

        def emit(name, master, pins):
            def text(net):
                if isinstance(net, list):
                    return "{" + ", ".join(text(n) for n in net) + "}"
                n = net_name(net)
                return (n + " " if n and n.startswith("\\") else n) or ""
            connections = ",\n    ".join(".%s(%s)" % (pin, text(net)) for pin, net in pins.items())
            body.append(" %s %s (%s);\n" % (master, name + " " if name.startswith("\\") else name, connections))

        for name in synth["order"]:
            master, pins = synth["insts"][name]
            emit(cell_name(name, master), master, pins)
        for inst, (master, pins) in copied.items():
            emit("eco1k_" + re.sub(r"\W", "_", norm(inst)), master, pins)
        for net in sorted(renamed.values()):
            out.write(" wire %s;\n" % net)
        for assign in synth["assigns"]:
            left, right = assign[len("assign"):].split("=")
            out.write(" assign %s = %s;\n" % (net_name(left.strip()), net_name(right.strip())))
        out.writelines(body)
        out.write("endmodule\n")
    print("kept the cones of %d register pins: %d cells copied" % (len(roots), len(copied)))

main()
