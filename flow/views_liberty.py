import re
import sys

model_path, lib_path, grade, corner = sys.argv[1:5]
supplies = {"VDD": "primary_power", "VSS": "primary_ground"}

with open(model_path) as file:
    text = file.read()


def fail(message):
    print(f"views_liberty: {model_path}: {message}")
    sys.exit(1)


# NAME AND GENERATOR
library = f"ttag_{grade}_{corner}"
if not re.search(r"^library \(" + library + r"\) \{$", text, re.M):
    fail(f"the model is no library {library}")
comment = f'comment : "ttag, grade {grade} MHz at {corner}, by write_timing_model in flow/views.tcl and flow/views_liberty.py";'
text, count = re.subn(r'^(\s*)comment\s*:\s*"";', lambda match: match[1] + comment, text, count=1, flags=re.M)
if count != 1:
    fail("no empty comment to fill in")

# SUPPLY PINS
# The timing model writes the supplies as signal inputs with no load. They
# become pg_pins on a voltage map, as in the kit's cell libraries, so that the
# top connects them as supplies and never times them.
voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
if not voltage:
    fail("no nom_voltage")
maps = f"  voltage_map (VDD, {voltage[1]});\n  voltage_map (VSS, 0);\n"
text = text[:voltage.end()] + "\n" + maps + text[voltage.end():]

for name, kind in supplies.items():
    pattern = re.compile(r'^(\s*)pin\("' + name + r'"\) \{\s*direction : input;\s*capacitance : 0\.0+;\s*\}\n', re.M)
    text, count = pattern.subn(
        lambda match: f'{match[1]}pg_pin("{name}") {{\n{match[1]}  voltage_name : {name};\n'
                      f'{match[1]}  pg_type : {kind};\n{match[1]}}}\n', text)
    if count != 1:
        fail(f"found {count} plain pins {name} in place of one")

with open(lib_path, "w") as file:
    file.write(text)
