import json
import os
import sys

# Exit status of eqcheck: 0 equivalent, 1 not equivalent, 2 no answer, 3 and 4 a design or the job refused.
RESULTS = {"0": "equivalent", "1": "different", "2": "undecided", "3": "refused", "4": "refused"}

job_dir = sys.argv[1]
status = open(os.path.join(job_dir, "exit_status")).read().strip()
result = RESULTS.get(status, "failed")

registers = {"golden": "-", "candidate": "-"}
try:
    report = json.load(open(os.path.join(job_dir, "report.json")))
    for design in report["designs"]:
        registers[design["role"]] = str(design["free_variables"]["sequential_outputs"])
except (OSError, ValueError, KeyError) as error:
    print(f"equiv_figures: no figures in {job_dir}/report.json: {error}", file=sys.stderr)
    result = "failed" if result == "equivalent" else result

with open(os.path.join(job_dir, "figures.txt"), "w") as figures:
    figures.write(f"state {registers['golden']} / {registers['candidate']} register bits\n")
    figures.write(f"result {result}\n")
