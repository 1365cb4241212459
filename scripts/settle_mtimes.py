import json
import os
import subprocess
import sys

# A file whose content was seen before gets back the time it had then, so a fresh checkout
# leaves every stage of the build up to date unless an input really changed.
root = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True,
                      check=True).stdout.strip()
os.chdir(root)
record_path = os.path.join("build", ".mtimes.json")
if not os.path.isdir("build"):
    sys.exit(0)
try:
    with open(record_path) as handle:
        record = json.load(handle)
except (OSError, ValueError):
    record = {}

files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode().split("\0")
files = [name for name in files if name and os.path.isfile(name)]
hashes = subprocess.run(["git", "hash-object", "--stdin-paths"], input="\n".join(files), capture_output=True,
                        text=True, check=True).stdout.split()

restored = 0
for name, digest in zip(files, hashes):
    seen = record.get(name)
    if seen and seen[0] == digest:
        if os.stat(name).st_mtime != seen[1]:
            os.utime(name, (seen[1], seen[1]))
            restored += 1
    else:
        record[name] = [digest, os.stat(name).st_mtime]

with open(record_path + ".tmp", "w") as handle:
    json.dump(record, handle)
os.replace(record_path + ".tmp", record_path)
print(f"settle_mtimes: {restored} of {len(files)} files given back their earlier time")
