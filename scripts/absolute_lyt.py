import os
import re
import sys

# The technology view names its LEF files relative to the DEF's folder. A DEF written elsewhere
# gets a copy with the paths made absolute, or the stream loses its vias with only a warning.
source, results, target = sys.argv[1:4]
text = open(source).read()
base = os.path.abspath(results)


def absolute(match):
    return f"<lef-files>{os.path.normpath(os.path.join(base, match.group(1)))}</lef-files>"


text, count = re.subn(r"<lef-files>([^<]+)</lef-files>", absolute, text)
if not count:
    sys.exit(f"absolute_lyt: {source} names no LEF file")
for path in re.findall(r"<lef-files>([^<]+)</lef-files>", text):
    if not os.path.exists(path):
        sys.exit(f"absolute_lyt: {path} does not exist")
open(target, "w").write(text)
