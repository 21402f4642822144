#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content hash stamp for make stages
# ============================================================================

# The stamp is rewritten only when the hash changes, so make sees a new date
# on it exactly when an input's content or a stage setting has changed.

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        sys.exit("usage: stamp.py STAMP [SETTING ...] -- FILE ...")
    stamp = sys.argv[1]
    split = sys.argv.index("--")
    settings, files = sys.argv[2:split], sys.argv[split + 1:]
    if not files:
        sys.exit("stamp.py: %s has no input files" % stamp)

    lines = ["setting %s" % s for s in settings]
    for path in files:
        try:
            with open(path, "rb") as handle:
                lines.append("%s  %s" % (hashlib.sha256(handle.read()).hexdigest(), path))
        except OSError as error:
            sys.exit("stamp.py: %s: %s" % (path, error.strerror))
    text = "\n".join(lines) + "\n"

    try:
        with open(stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
