import hashlib
import json
import os
import re
import sys

signoff, database_path, view_path = sys.argv[1:4]


def fail(message):
    print(f"views_activity: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# SIGN-OFF RUN
# The activity belongs to the netlist that sign-off judged, so its run must
# have judged this very database. An ECO's run also reads its frozen start,
# so the judged database is taken from the copy in the run's layout folder.
report_path = os.path.join(signoff, "report.json")
activity_path = os.path.join(signoff, "activity", "activity.tcl")
for path in (report_path, activity_path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing, so run the whole sign-off on the final database first")
with open(report_path) as file:
    inputs = json.load(file).get("inputs", {})
source = digest(database_path)
judged_path = os.path.join(signoff, "layout", "final.odb")
if not os.path.isfile(judged_path) or digest(judged_path) != source or source not in inputs.values():
    fail(f"the sign-off run in {signoff} judged another database than {database_path}")

# WINDOW
# The power section of the sign-off configuration names the virus FIGUREs as
# the window, and the run's own command line carries the times it counted.
with open(os.path.join(signoff, "activity", "run.log.cmd")) as file:
    command = file.read()
with open(os.path.join(signoff, "activity", "run.log")) as file:
    log = file.read()
plusargs = dict(re.findall(r"\+(\w+)=(\S+)", command))
figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M))
window = (plusargs.get("so_from_ns"), plusargs.get("so_to_ns"))
if None in window or window != (figures.get("virus_start_ns"), figures.get("virus_end_ns")):
    fail(f"the counted window {window} is not the virus window "
         f"{figures.get('virus_start_ns')} to {figures.get('virus_end_ns')} ns of the run")
if "BENCH PASS" not in log:
    fail("the workload run of the sign-off activity did not pass")

with open(activity_path) as file:
    body = file.read()
with open(view_path, "w") as file:
    file.write(f"# run test={plusargs.get('test', '')}\n")
    file.write(f"# window_ns {window[0]} {window[1]}\n")
    file.write(f"# database sha256 {source}\n")
    file.write(body)
print(f"views_activity: window {window[0]} to {window[1]} ns, {body.count(chr(10))} lines")
