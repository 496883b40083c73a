import sys

REQUIRED = {
    "INPUT": ("ANTENNAGATEAREA",),
    "OUTPUT": ("ANTENNADIFFAREA",),
    "INOUT": ("ANTENNAGATEAREA", "ANTENNADIFFAREA"),
}

# PINS OF THE ABSTRACT
pins = {}
pin = None
pin_name = None
with open(sys.argv[1]) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and pin is None:
            pin_name = words[1]
            pin = {"DIRECTION": None, "USE": "SIGNAL"}
            pins[pin_name] = pin
        elif pin is None:
            continue
        elif words == ["END", pin_name]:
            pin = None
        elif words[0] in ("DIRECTION", "USE"):
            pin[words[0]] = words[1]
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and float(words[1]) > 0.0:
            pin[words[0]] = words[1]

# MISSING FIGURES
signal_pins = 0
missing = []
for name, pin in pins.items():
    if pin["USE"] in ("POWER", "GROUND"):
        continue
    signal_pins += 1
    for keyword in REQUIRED.get(pin["DIRECTION"], ("DIRECTION",)):
        if keyword not in pin:
            missing.append(f"{name} ({pin['DIRECTION']}) has no {keyword}")

for line in missing:
    print(f"handoff_lef_check: {line}")
if missing or signal_pins == 0:
    sys.exit(f"handoff_lef_check: FAIL, {len(missing)} missing figures on {signal_pins} signal pins of {sys.argv[1]}")
print(f"handoff_lef_check: every one of {signal_pins} signal pins has its antenna figures")
