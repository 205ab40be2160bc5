import argparse
import hashlib
import json
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser(description="IR reports of one sign-off run, for the hand-off set")
parser.add_argument("--run", required=True, help="sign-off run folder, such as build/signoff/fmon_slice")
parser.add_argument("--database", required=True, help="final database that the hand-off set carries")
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

run = pathlib.Path(arguments.run)
database = pathlib.Path(arguments.database)
out = pathlib.Path(arguments.out)


def fail(message):
    print(f"FAIL: handoff IR {arguments.level}: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


report_path = run / "report.json"
sources = [report_path]
for net in ("VDD", "VSS"):
    sources += [run / "ir" / f"{net}.log", run / "ir" / f"{net}.voltage.csv"]
for path in sources + [database]:
    if not path.is_file():
        fail(f"missing {path}")

try:
    report = json.loads(report_path.read_text())
except json.JSONDecodeError as error:
    fail(f"{report_path} does not parse: {error}")

# the reports belong to this hand-off only if the run read this very database
database_hash = sha256(database)
read = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
if database_hash not in read.values():
    fail(f"run {run} read {', '.join(sorted(read)) or 'no database'}, none of them equal to {database}")

check = report.get("checks", {}).get("ir")
if not check:
    fail(f"{report_path} has no ir check")
items = {item.get("name"): item for item in check.get("items", [])}
for net in ("VDD", "VSS"):
    if f"drop/{net}" not in items:
        fail(f"{report_path} has no drop/{net} item")
    log = (run / "ir" / f"{net}.log").read_text()
    if "Percentage drop" not in log or "SCRIPT FINISHED" not in log:
        fail(f"{run}/ir/{net}.log has no complete IR report")

out.mkdir(parents=True, exist_ok=True)
for net in ("VDD", "VSS"):
    shutil.copyfile(run / "ir" / f"{net}.log", out / f"{arguments.level}.{net}.rpt")
    shutil.copyfile(run / "ir" / f"{net}.voltage.csv", out / f"{arguments.level}.{net}.voltage.csv")

lines = [
    f"{arguments.level}: static IR drop from sign-off run {report.get('name')} ({run}), verdict {report.get('verdict')}",
    f"database {database} (sha256 {database_hash})",
]
for net in ("VDD", "VSS"):
    item = items[f"drop/{net}"]
    lines.append(f"drop/{net} {item.get('status')}: {item.get('text')}")
lines += [f"note: {note}" for note in check.get("notes", [])]
(out / f"{arguments.level}.summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
