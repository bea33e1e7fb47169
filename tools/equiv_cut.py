#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# equiv_cut.py : clock roots of a flat netlist cut into ports
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def instance_pattern(instance):
    if not re.fullmatch(r"[A-Za-z_]\w*", instance):
        instance = "\\" + instance + " "
    return re.compile(r"(^\s*\w+\s+" + re.escape(instance) + r"\s*\()", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cut", action="append", required=True, metavar="INSTANCE/PIN=NAME")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Only the top module is cut; box modules after it stay as they are.
    whole = open(arguments.netlist).read()
    header = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\(", whole, re.M)
    if not header:
        sys.exit(f"{arguments.netlist}: no module {arguments.top}")
    module_end = whole.index("endmodule", header.end()) + len("endmodule")
    text = whole[:module_end]
    header_end = text.index(");", header.end())

    ports = []
    declarations = []
    assignments = []
    # The pin drives a new output NAME_root, and its old net a new input NAME.
    for cut in arguments.cut:
        target, name = cut.split("=")
        instance, pin = target.rsplit("/", 1)
        found = list(instance_pattern(instance).finditer(text))
        if len(found) != 1:
            sys.exit(f"{arguments.netlist}: instance {instance} found {len(found)} times")
        start = found[0].end()
        end = text.index(";", start)
        connection = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
        pins = list(connection.finditer(text, start, end))
        if len(pins) != 1:
            sys.exit(f"{arguments.netlist}: pin {instance}/{pin} found {len(pins)} times")
        net = pins[0].group(1).strip()
        text = text[:pins[0].start()] + f".{pin}({name}_root)" + text[pins[0].end():]
        ports += [name, f"{name}_root"]
        if net.startswith("\\"):
            net += " "
        declarations += [f"  input {name};", f"  output {name}_root;"]
        assignments.append(f"  assign {net} = {name};")

    body = text.index(";", header_end) + 1
    body_end = text.rindex("endmodule")
    text = (text[:header_end] + ", " + ", ".join(ports) + text[header_end:body] + "\n"
            + "\n".join(declarations) + text[body:body_end]
            + "\n".join(assignments) + "\n" + text[body_end:])
    open(arguments.output, "w").write(text + whole[module_end:])


if __name__ == "__main__":
    main()
