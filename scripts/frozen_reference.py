"""The layout that a sign-off configuration's [frozen] section takes as its start, and the make target that builds it.

Usage: frozen_reference.py CONFIG PATH=TARGET...

Prints "PATH TARGET" for the configuration's start, or nothing when it has no [frozen] section. Fails when the start
is not among the listed PATH=TARGET pairs, when it names an unknown $variable, or when the configuration does not
parse, so that a sign-off run can never reach a reference that make does not build.
"""
import re
import sys
import tomllib


def fail(text):
    print(f"frozen-reference: {text}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) < 2:
        fail("usage: frozen_reference.py CONFIG PATH=TARGET...")
    config_path, pairs = argv[1], argv[2:]
    references = {}
    for pair in pairs:
        path, sep, target = pair.partition("=")
        if not sep or not path or not target:
            fail(f"'{pair}' is not PATH=TARGET")
        references[path] = target
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{config_path}: {error}")
    frozen = config.get("frozen")
    if frozen is None:
        return
    start = frozen.get("start")
    if not isinstance(start, str) or not start:
        fail(f"{config_path}: [frozen] has no start")
    variables = config.get("vars", {})

    def substitute(match):
        name = match.group(1)
        if name not in variables:
            fail(f"{config_path}: [frozen] start names ${name}, which [vars] does not set")
        return variables[name]

    start = re.sub(r"\$(\w+)", substitute, start)
    if start not in references:
        fail(f"{config_path}: no target builds its [frozen] start {start}")
    print(start, references[start])


if __name__ == "__main__":
    main(sys.argv)
