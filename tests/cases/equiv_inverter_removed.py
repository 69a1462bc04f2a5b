import re
import sys

source, target, place = sys.argv[1:4]
text = open(source).read()

# INSTANCES AND THEIR PINS
name = r"(\\\S+|[A-Za-z_]\w*)"
instance = re.compile(r"^\s*(\w+)\s+" + name + r"\s*\((.*?)\);\s*\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

instances = []
driver = {}
for match in instance.finditer(text):
    cell, label, body = match.groups()
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = {pin_name: net.strip() for pin_name, net in pin.findall(body)}
    instances.append((match, cell, label, pins))
    for output in ("Y", "QN"):
        if output in pins:
            driver[pins[output]] = instances[-1]

# PICK THE INVERTER
# An output port loses the first inverter behind its buffers. Any other name is the start of a
# register's name, and the first inverter that reads one of those registers goes. Registers and ports
# keep their names through synthesis and layout, so every run gets the same fault.
chosen = None
if re.search(r"^\s*output\s+(\[[^\]]*\]\s*)?" + re.escape(place) + r"\s*;", text, re.M):
    net = place
    while net in driver:
        candidate = driver[net]
        if candidate[1].startswith("INVx"):
            chosen = candidate
            break
        if not candidate[1].startswith("BUFx"):
            break
        net = candidate[3].get("A")
else:
    outputs = {pins["QN"] for _, cell, label, pins in instances
               if label.lstrip("\\").startswith(place) and "QN" in pins}
    chosen = next((item for item in instances if item[1].startswith("INVx") and item[3].get("A") in outputs), None)
if chosen is None:
    sys.exit("no inverter found for " + place + " in " + source)

# REMOVE IT
match, cell, label, pins = chosen
bypass = "assign " + pins["Y"] + " = " + pins["A"] + " ;\n"
text = text[:match.start()] + text[match.end():]
end = text.rindex("endmodule")
text = text[:end] + bypass + text[end:]
open(target, "w").write(text)
print(f"removed {cell} {label}: {pins['Y']} now follows {pins['A']}")
