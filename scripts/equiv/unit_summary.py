import os
import sys

# unit_summary.py FOLDER [JOB..] writes FOLDER/summary.txt with a row for every job folder, and fails unless
# each JOB named has ended as it was expected to. A job without figures counts as failed.

folder, checked = sys.argv[1], sys.argv[2:]


def read(job, name, default="-"):
    try:
        return open(os.path.join(folder, job, name)).read().strip()
    except OSError:
        return default


rows = []
for job in sorted(os.listdir(folder)):
    if not os.path.isfile(os.path.join(folder, job, "expected")):
        continue
    figures = dict(line.split(None, 1) for line in read(job, "figures.txt", "").splitlines() if " " in line)
    result = figures.get("result", "failed")
    expected = read(job, "expected")
    rows.append({
        "job": job,
        "unit": read(job, "unit"),
        "state": figures.get("state", "-"),
        "expected": expected,
        "result": result,
        "seconds": read(job, "seconds"),
        "verdict": "pass" if result == expected else "miss",
    })

columns = [("job", "Job"), ("unit", "Unit"), ("state", "State (golden / candidate)"),
           ("expected", "Expected"), ("result", "Result"), ("seconds", "Seconds"), ("verdict", "Verdict")]
widths = {key: max([len(title)] + [len(row[key]) for row in rows]) for key, title in columns}
lines = ["  ".join(title.ljust(widths[key]) for key, title in columns)]
lines += ["  ".join(row[key].ljust(widths[key]) for key, _ in columns) for row in rows]
with open(os.path.join(folder, "summary.txt"), "w") as summary:
    summary.write("\n".join(line.rstrip() for line in lines) + "\n")
print("\n".join(lines))

found = {row["job"]: row for row in rows}
misses = [job for job in checked if job not in found or found[job]["verdict"] != "pass"]
for job in misses:
    row = found.get(job)
    print(f"miss: {job} " + (f"ended {row['result']}, expected {row['expected']}" if row else "has no figures"))
print(f"{len(checked) - len(misses)} passed, {len(misses)} failed")
sys.exit(1 if misses else 0)
