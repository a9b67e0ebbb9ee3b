#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_flavors.py
# LVT and SLVT shells around the kit's RVT cell models
# -----------------------------------------------------------------------------

import re
import sys

# The kit ships Verilog models of its RVT cells only. The other flavors have
# the same function, so each gets a shell that instantiates the RVT model,
# which is read in place from the kit.


def main():
    if len(sys.argv) < 3:
        print("usage: cell_flavors.py OUTPUT MODEL [MODEL ...]")
        return 1
    shells = []
    count = 0
    for path in sys.argv[2:]:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*(\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            base, ports, body = match.group(1), match.group(3), match.group(4)
            ports = [port.strip() for port in ports.split(",")] if ports else []
            declarations = []
            for direction in ("input", "output"):
                for names in re.findall(rf"^\s*{direction}\s+([^;]+);", body, re.M):
                    declarations.append(f"  {direction} {names.strip()};")
            connections = ", ".join(f".{port}({port})" for port in ports)
            for flavor in ("L", "SL"):
                shells.append(f"module {base}_ASAP7_75t_{flavor} ({', '.join(ports)});")
                shells.extend(declarations)
                if ports:
                    shells.append(f"  {base}_ASAP7_75t_R rvt ({connections});")
                shells.append("endmodule")
                count += 1
    if count == 0:
        print("error: no RVT cell model found")
        return 1
    with open(sys.argv[1], "w") as output:
        output.write("`timescale 1ns/10ps\n" + "\n".join(shells) + "\n")
    print(f"cell_flavors: {count} shells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
