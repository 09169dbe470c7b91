import re
import sys

netlist, fault, output = sys.argv[1:]
pins = {"link": "SI", "enable": "SE"}
if fault not in pins:
    sys.exit(f"scan_shift_fault: unknown fault {fault}, expected one of {', '.join(pins)}")
with open(netlist) as stream:
    text = stream.read()

# the scan flop halfway down the file, with its shift input or shift enable tied low
flops = list(re.finditer(r"^ SDFH\w+ (\\\S+ |\S+) \((.*?)\);$", text, re.MULTILINE | re.DOTALL))
if not flops:
    sys.exit(f"scan_shift_fault: no scan flop in {netlist}")
flop = flops[len(flops) // 2]
pin = re.search(r"\." + pins[fault] + r"\(([^()]*)\)", flop.group(2))
if pin is None:
    sys.exit(f"scan_shift_fault: {flop.group(1).strip()} has no {pins[fault]} connection")
start = flop.start(2) + pin.start(1)
text = text[:start] + "1'b0" + text[flop.start(2) + pin.end(1):]

with open(output, "w") as stream:
    stream.write(text)
print(f"{flop.group(1).strip()}: {pins[fault]} tied low, was {pin.group(1).strip()}")
