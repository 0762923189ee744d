import fnmatch
import re
import sys


def modules(path):
    """Splits an RTLIL file into its header and one block per module, attributes included."""
    with open(path) as source:
        lines = source.read().splitlines(keepends=True)
    header, blocks, pending, current = [], [], [], None
    for line in lines:
        if current is None:
            if line.startswith("module "):
                current = [*pending, line]
                pending = []
            elif line.startswith("attribute "):
                pending.append(line)
            elif not blocks and not pending:
                header.append(line)
            else:
                sys.exit(f"synth_merge: unexpected line outside a module in {path}: {line.rstrip()}")
        else:
            current.append(line)
            if line == "end\n":
                name = next(entry for entry in current if entry.startswith("module ")).split()[1]
                blocks.append((name.lstrip("\\"), current))
                current = None
    if current is not None or pending:
        sys.exit(f"synth_merge: {path} ends inside a module")
    return header, blocks


def ports(block):
    return [line.strip() for line in block if re.match(r"\s+wire .*\b(input|output|inout)\b", line)]


def main():
    first_path, second_path, pattern = sys.argv[1:4]
    header, first = modules(first_path)
    _, second = modules(second_path)
    replacements = {name: block for name, block in second if fnmatch.fnmatchcase(name, pattern)}
    if not replacements:
        sys.exit(f"synth_merge: no module matches {pattern} in {second_path}")

    # seq_gen's phasor tables become ROMs, and by default Yosys moves the register ahead of each ROM
    # behind the table, which put the octant fold of p3_index and the 1024-entry table select into
    # one cycle (run 014: -47.4 ps after extraction). The second pass keeps those registers in place.
    # It cannot replace the first, because ABC maps each module in the order of its cell names and a
    # pass that changes one module renumbers every other one. With -nordff on the whole design the
    # combiner's post_1 adder came out 110 ps slower after placement (runs/015), so every other
    # module stays byte for byte as the first pass wrote it.
    merged = []
    for name, block in first:
        if name in replacements:
            if ports(block) != ports(replacements[name]):
                sys.exit(f"synth_merge: {name} has other ports in {second_path}")
            block = replacements.pop(name)
            print(f"synth_merge: {name} taken from {second_path}")
        merged.append(block)
    if replacements:
        sys.exit(f"synth_merge: {', '.join(replacements)} missing from {first_path}")

    with open(first_path, "w") as target:
        target.writelines(header)
        for block in merged:
            target.writelines(block)


main()
