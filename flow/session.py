import os

from openroad import Design, Tech


def open_design(netlist=None, database=None, corner_libs="SLOW_LIB_FILES"):
    tech = Tech()
    if netlist:
        tech.readLef(os.environ["TECH_LEF"])
        for lef in os.environ["SC_LEF_FILES"].split() + os.environ["MACRO_LEF_FILES"].split():
            tech.readLef(lef)
    for lib in os.environ[corner_libs].split():
        tech.readLiberty(lib)

    design = Design(tech)
    if netlist:
        design.readVerilog(netlist)
        design.link(os.environ["DESIGN_NAME"])
    else:
        design.readDb(database)
    return tech, design


# evalTclString returns a failing command's message as if it were its result,
# so each command runs under catch and an error stops the script.
def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::flow_result")
    result = design.evalTclString("set ::flow_result")
    if status != "0":
        raise RuntimeError(f"{command.split()[0]}: {result}")
    return result
