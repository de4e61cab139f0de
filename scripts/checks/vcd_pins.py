import shutil
import sys

# the simulator dumps the netlist's nets and this OpenSTA annotates pins only, so every net's variable
# is declared again under the name of each pin on the net. The value changes are copied unchanged.


def main(net_pins_path, scope, vcd_in, vcd_out):
    pins = {}
    with open(net_pins_path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            pins[fields[0].replace("\\", "")] = fields[1:]

    path = []
    declared = 0
    nets = 0
    with open(vcd_in) as source, open(vcd_out, "w") as target:
        for line in source:
            target.write(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and "/".join(path) == scope and words[2] == "1":
                name = " ".join(words[4:-1])
                for pin in pins.get(name, []):
                    target.write(f"$var {words[1]} 1 {words[3]} {pin} $end\n")
                    declared += 1
                nets += name in pins
            elif words[0] == "$enddefinitions":
                break
        shutil.copyfileobj(source, target, 1 << 24)
    if not nets:
        sys.exit(f"vcd_pins: no net of {net_pins_path} found under {scope} in {vcd_in}")
    print(f"vcd_pins: {nets} nets, {declared} pins declared in {vcd_out}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: vcd_pins.py NET_PINS SCOPE VCD_IN VCD_OUT")
    main(*sys.argv[1:])
