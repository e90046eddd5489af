#!/usr/bin/env python3
import re
import sys

# The die that the old sizing (54% of the core less the keep-out, 1.6:1)
# gives for 5% more cell area than at freeze. The rows stay as placed.
GROWN_DIE = "DIEAREA ( 0 0 ) ( 224856 141480 ) ;"

for layout, copy in zip(sys.argv[1::2], sys.argv[2::2]):
    text, count = re.subn(r"^DIEAREA .*?;", GROWN_DIE, open(layout).read(), count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"{layout} has no DIEAREA")
    open(copy, "w").write(text)
    print(f"{copy}: {GROWN_DIE}")
