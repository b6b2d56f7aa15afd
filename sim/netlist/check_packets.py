#!/usr/bin/env python3
import re
import sys

LINKS = 8
PACKET_WORDS = 256

# Two packets' worth of released words always holds one whole packet,
# because the testbench fails any due word that is not released.
MIN_RELEASED = 2 * PACKET_WORDS
MIN_TAPPED = 1

summary = re.compile(r"^INFO .* link (\d+): (\d+) data and .*, (\d+) packets tapped,")

released = {}
tapped = {}
with open(sys.argv[1]) as log:
    for line in log:
        match = summary.match(line)
        if match:
            link = int(match.group(1))
            released[link] = int(match.group(2))
            tapped[link] = int(match.group(3))

failed = False
for link in range(LINKS):
    if link not in released:
        print(f"link {link}: no summary in the log")
        failed = True
        continue
    good = released[link] >= MIN_RELEASED and tapped[link] >= MIN_TAPPED
    failed |= not good
    print(f"link {link}: {tapped[link]} packets out, {released[link]} words released, "
          f"{'enough' if good else 'too few'}")

print("FAIL packets" if failed else "PASS packets")
sys.exit(1 if failed else 0)
