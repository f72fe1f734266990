#!/usr/bin/env python3
# unified_diff.py OLD_ROOT NEW_ROOT SUBPATH [ORDER_PATCH] : unified diff of OLD_ROOT/SUBPATH against NEW_ROOT/SUBPATH
# with a/ b/ labels, files in the order of ORDER_PATCH first, then sorted
import os, subprocess, sys

old_root, new_root, sub = sys.argv[1:4]
order = []
if len(sys.argv) > 4 and os.path.exists(sys.argv[4]):
    for line in open(sys.argv[4]):
        if line.startswith('+++ ') or line.startswith('--- '):
            name = line.split()[1]
            if name != '/dev/null':
                name = name[2:]
                if name not in order:
                    order.append(name)

def files(root):
    base = os.path.join(root, sub)
    if os.path.isfile(base):
        return {sub}
    found = set()
    for dirpath, dirs, names in os.walk(base):
        dirs[:] = [d for d in dirs if d != '__pycache__']
        for n in names:
            found.add(os.path.relpath(os.path.join(dirpath, n), root))
    return found

names = files(old_root) | files(new_root)
ordered = [n for n in order if n in names] + sorted(n for n in names if n not in order)
out = []
for n in ordered:
    a = os.path.join(old_root, n)
    b = os.path.join(new_root, n)
    la = 'a/' + n if os.path.exists(a) else '/dev/null'
    lb = 'b/' + n if os.path.exists(b) else '/dev/null'
    r = subprocess.run(['diff', '-u', '--label', la, '--label', lb,
                        a if os.path.exists(a) else '/dev/null', b if os.path.exists(b) else '/dev/null'],
                       capture_output=True, text=True)
    if r.returncode == 2:
        sys.exit(r.stderr)
    out.append(r.stdout)
sys.stdout.write(''.join(out))
