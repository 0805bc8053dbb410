# ---------------------------------------------------------------
# check_cases.py  Generated cases compared with tests/cases
# ---------------------------------------------------------------

import argparse
import os
import sys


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


def case_names(folder):
    if not os.path.isdir(folder):
        raise CaseError("no folder %s" % folder)
    return sorted(name[:-4] for name in os.listdir(folder) if name.endswith(".vec"))


# ---------------------------------------------------------------
# One case file
# ---------------------------------------------------------------

def compare(kept, generated):
    for number, (old, new) in enumerate(zip(kept, generated), 1):
        if old != new:
            raise CaseError("line %d is '%s' in tests/cases and '%s' in the generator's output" % (number, old, new))
    if len(kept) != len(generated):
        raise CaseError("%d lines in tests/cases, %d in the generator's output" % (len(kept), len(generated)))
    return "%d lines equal" % len(kept)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Compare the generator's case files with the committed ones.")
    parser.add_argument("--kept", required=True, help="the committed case folder")
    parser.add_argument("--generated", required=True, help="the generator's output folder")
    options = parser.parse_args(arguments)

    try:
        names = case_names(options.kept)
        generated_names = case_names(options.generated)
        if not names:
            raise CaseError("no case files in %s" % options.kept)
        if generated_names != names:
            raise CaseError("%s holds %s, %s holds %s" % (options.generated, generated_names, options.kept, names))
    except CaseError as error:
        print("FAIL  folders: %s" % error)
        return 1

    failed = 0
    for name in names:
        try:
            kept = read_lines(os.path.join(options.kept, name + ".vec"))
            generated = read_lines(os.path.join(options.generated, name + ".vec"))
            print("PASS  %s: %s" % (name, compare(kept, generated)))
        except CaseError as error:
            print("FAIL  %s: %s" % (name, error))
            failed += 1
    print("%d cases, %d failures" % (len(names), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
