# ---------------------------------------------------------------
# check_cases.py  Case folders of revision 0x01 and this revision compared
# ---------------------------------------------------------------

import argparse
import os
import re
import sys

BEGIN       = re.compile(r"^# begin directed (\w+)$")
END         = re.compile(r"^# end directed (\w+)$")
ID_ADDRESS  = 0x0000
ID_OLD      = 0x50455501
OP_AND_NOT  = 3
QUERY_BASE  = 0x0100
QUERY_LANES = 8
MASKS       = (0x1FFF, 0x3FFF, 0xFFFFFFFF)
SHOWN       = 5


class CaseError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CaseError("cannot read %s (%s)" % (path, error.strerror))
    if not text.endswith("\n"):
        raise CaseError("%s does not end with a newline" % path)
    return text.splitlines()


# ---------------------------------------------------------------
# Directed blocks
# ---------------------------------------------------------------

def strip_directed(lines):
    # Lines outside the blocks, and the lines of each block by name
    outside = []
    blocks = {}
    name = None
    for number, line in enumerate(lines, 1):
        begin = BEGIN.match(line)
        end = END.match(line)
        if begin:
            if name is not None:
                raise CaseError("line %d: block %s begins inside block %s" % (number, begin.group(1), name))
            name = begin.group(1)
            blocks.setdefault(name, [0, 0])[0] += 1
        elif end:
            if end.group(1) != name:
                raise CaseError("line %d: end of block %s, where %s is open" % (number, end.group(1), name))
            name = None
        elif name is not None:
            blocks[name][1] += 1
        else:
            outside.append(line)
    if name is not None:
        raise CaseError("block %s has no end" % name)
    return outside, blocks


# ---------------------------------------------------------------
# Operation of every group
# ---------------------------------------------------------------

def group_operations(lines):
    # (core epoch, lane, group) to the operation of its descriptor, None where two
    # descriptors of an epoch name the same group
    operations = {}
    staging = [[0, 0, 0] for _ in range(QUERY_LANES)]
    epoch = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "X" and fields[1] == "core":
                epoch += 1
                staging = [[0, 0, 0] for _ in range(QUERY_LANES)]
            elif fields[0] == "W":
                address = int(fields[1], 16) & 0xFFFC
                data = int(fields[2], 16)
                offset = address - QUERY_BASE
                if not 0 <= offset < 0x10 * QUERY_LANES:
                    continue
                lane, register = offset // 0x10, (offset % 0x10) // 4
                if register < 3:
                    staging[lane][register] = data & MASKS[register]
                    continue
                ctrl, _, groups = staging[lane]
                op = (ctrl >> 9) & 3
                for index in range((groups >> 16) + 1):
                    key = (epoch, lane, ((groups & 0xFFFF) + index) & 0xFFFF)
                    operations[key] = op if operations.get(key, op) == op else None
        except (IndexError, ValueError):
            raise CaseError("line %d: cannot read '%s'" % (number, line))
    return operations


def word_key(fields, epoch):
    return (epoch, int(fields[1]), int(fields[2], 16))


# ---------------------------------------------------------------
# Comparisons
# ---------------------------------------------------------------

def compare_locked(name, locked, previous):
    outside, blocks = strip_directed(previous)
    if outside != locked:
        for number, (kept, fresh) in enumerate(zip(locked, outside), 1):
            if kept != fresh:
                raise CaseError("outside the directed blocks, line %d of the locked file is '%s', "
                                "revision 0x01 gives '%s'" % (number, kept, fresh))
        raise CaseError("outside the directed blocks, the locked file has %d lines, revision 0x01 %d"
                        % (len(locked), len(outside)))
    listed = ", ".join("%s (%d blocks, %d lines)" % (block, count, size)
                       for block, (count, size) in sorted(blocks.items()))
    return "%d lines as locked, directed: %s" % (len(locked), listed or "none")


def compare_revisions(name, previous, revision, id_value):
    if len(previous) != len(revision):
        raise CaseError("revision 0x01 has %d lines, this revision %d" % (len(previous), len(revision)))
    operations = group_operations(revision)
    problems = []
    id_reads = 0
    op3_words = 0
    op3_changed = 0
    epoch = 0
    for number, (old, new) in enumerate(zip(previous, revision), 1):
        old_fields = old.split()
        new_fields = new.split()
        kind = new_fields[0] if new_fields else ""
        try:
            if kind == "X" and new_fields[1:2] == ["core"]:
                epoch += 1
            if kind == "R" and int(new_fields[1], 16) & 0xFFFC == ID_ADDRESS:
                id_reads += 1
                if old_fields[:2] != new_fields[:2] or int(old_fields[2], 16) != ID_OLD \
                        or int(new_fields[2], 16) != id_value:
                    problems.append("line %d: ID read '%s' in revision 0x01, '%s' in this revision" % (number, old, new))
                continue
            if kind == "E" and old_fields[:4] == new_fields[:4]:
                op = operations.get(word_key(new_fields, epoch), "unknown")
                if op == OP_AND_NOT:
                    op3_words += 1
                    op3_changed += old != new
                    continue
                if old != new:
                    problems.append("line %d: word of lane %s group %s, operation %s, is %s in revision 0x01 "
                                    "and %s in this revision" % (number, new_fields[1], new_fields[2], op,
                                                        old_fields[4], new_fields[4]))
                continue
        except (IndexError, ValueError):
            problems.append("line %d: cannot read '%s'" % (number, new))
            continue
        if old != new:
            problems.append("line %d: '%s' in revision 0x01, '%s' in this revision" % (number, old, new))
    if problems:
        shown = problems[:SHOWN] + (["and %d more" % (len(problems) - SHOWN)] if len(problems) > SHOWN else [])
        raise CaseError("; ".join(shown))
    return "%d ID reads, %d of %d operation 3 words changed, no other line" % (id_reads, op3_changed, op3_words)


def case_names(folder):
    if not os.path.isdir(folder):
        raise CaseError("no folder %s" % folder)
    return sorted(name[:-4] for name in os.listdir(folder) if name.endswith(".vec"))


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Compare the locked cases with the revision 0x01 output of the generator, "
                    "outside its directed blocks, and that output with this revision's cases, where only "
                    "ID reads and the words of operation 3 groups may differ.")
    parser.add_argument("--locked", required=True, help="the locked case folder")
    parser.add_argument("--previous", required=True, help="the generator's cases at revision 0x01")
    parser.add_argument("--revision", required=True, help="the generator's cases at this revision")
    parser.add_argument("--id", required=True, type=lambda text: int(text, 0), help="this revision's ID value")
    options = parser.parse_args(arguments)

    failed = 0
    try:
        names = case_names(options.locked)
        for folder in (options.previous, options.revision):
            if case_names(folder) != names:
                raise CaseError("%s holds %s, the locked folder %s" % (folder, case_names(folder), names))
        if not names:
            raise CaseError("no case files in %s" % options.locked)
    except CaseError as error:
        print("FAIL  folders: %s" % error)
        return 1

    for name in names:
        try:
            locked = read_lines(os.path.join(options.locked, name + ".vec"))
            previous = read_lines(os.path.join(options.previous, name + ".vec"))
            revision = read_lines(os.path.join(options.revision, name + ".vec"))
        except CaseError as error:
            print("FAIL  %s: %s" % (name, error))
            failed += 1
            continue
        for step, compare in (("locked", lambda: compare_locked(name, locked, previous)),
                              ("revision", lambda: compare_revisions(name, previous, revision, options.id))):
            try:
                print("PASS  %s %s: %s" % (name, step, compare()))
            except CaseError as error:
                print("FAIL  %s %s: %s" % (name, step, error))
                failed += 1
    print("%d cases, %d failures" % (len(names), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
