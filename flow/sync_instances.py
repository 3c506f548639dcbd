#!/usr/bin/env python3
"""Names of the synchronizer instances of a level's RTL.

A synchronizer module has "sync" as a word of its name (ftl_sync,
ftl_reset_sync), which leaves out FIFOs named "async".
"""

import json
import re
import sys

design_file, out_file = sys.argv[1], sys.argv[2]
with open(design_file) as handle:
    design = json.load(handle)

texts = []
for path in design["files"]:
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        texts.append(re.sub(r"//.*", "", text))
source = "\n".join(texts)

modules = set(re.findall(r"^\s*module\s+(\w+)", source, flags=re.M))
sync_modules = {name for name in modules if re.search(r"(^|_)sync(_|$)", name)}
instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", flags=re.M | re.S)
names = set()
for found in instance.finditer(source):
    if found.group(1) in sync_modules:
        names.add(found.group(2))

with open(out_file, "w") as handle:
    for name in sorted(names):
        handle.write(name + "\n")
print(f"{len(names)} synchronizer instances of {len(sync_modules)} modules")
