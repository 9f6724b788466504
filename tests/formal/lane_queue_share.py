"""Point the ring lane's logic outside its queue at the release lane's copy of each register."""

import os
import re
import sys

# The queue and its ports, and the clock gates, whose latches are state of their own
OWN = re.compile(r"^(queue_data|queue_addr|queue_field|queue_pointer|g_queue_entry|b_|g_write|data_enable)"
                 r"|clk|u_gate|u_data_gate")
RING = re.compile(r"\\u_ring\.(\S+)")
REGISTERS = ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$sdff", "$dlatch")


def main(design, ring_file, miter_file, target):
    text = open(design).read().splitlines()
    release = {match.group(1) for line in text for match in [re.match(r"\s*wire .*\\u_release\.(\S+)$", line)] if match}

    # Every register of the ring outside its queue must be in the miter's shared state.
    miter = open(miter_file).read()
    listed = set(re.findall(r"u_ring\.(\w+)", miter[miter.index("assign ring_state"):].split(";")[0]))

    def share(match):
        name = match.group(1)
        if name in release and not OWN.search(name):
            return "\\u_release." + name
        return match.group(0)

    source = None
    cell_type = None
    in_ring = False
    shared = 0
    unlisted = set()
    output = []
    for line in text:
        attribute = re.match(r'\s*attribute \\src "([^":]*)', line)
        cell = re.match(r"\s*cell (\S+) ", line)
        port = re.match(r"(\s*connect \\(\S+) )(.*)$", line)
        if attribute:
            source = attribute.group(1)
        elif cell:
            cell_type = cell.group(1)
            in_ring = source is not None and os.path.basename(source) == ring_file
            source = None
        elif line.strip() == "end":
            cell_type = None
            in_ring = False
        elif in_ring and port and port.group(2) == "Q" and cell_type in REGISTERS:
            for name in RING.findall(port.group(3)):
                base = "pivot" if "g_pivot_word" in name else name
                if not OWN.search(name) and base not in listed:
                    unlisted.add(name)
        elif in_ring and port and port.group(2) not in ("Y", "Q"):
            rest = RING.sub(share, port.group(3))
            shared += rest != port.group(3)
            line = port.group(1) + rest
        output.append(line)

    if unlisted:
        sys.exit("share: registers missing from ring_state: " + " ".join(sorted(unlisted)))
    open(target, "w").write("\n".join(output) + "\n")
    print(f"share: {shared} cell inputs of the ring lane read the release lane")


if __name__ == "__main__":
    main(*sys.argv[1:])
