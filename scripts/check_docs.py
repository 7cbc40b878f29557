#!/usr/bin/env python3
import argparse
import io
import os
import re
import sys

MESSAGE = re.compile(r"^(?P<source>.*?):(?P<line>\d*): \((?P<kind>DEBUG|INFO|WARNING|ERROR|SEVERE)/(?P<level>\d)\) "
                     r"(?P<text>.*)$")
WARNING_LEVEL = 2


def documents(paths):
    found = []
    for path in paths:
        if os.path.isdir(path):
            for folder, _, names in sorted(os.walk(path)):
                found += [os.path.join(folder, name) for name in sorted(names) if name.endswith(".rst")]
        elif os.path.isfile(path):
            found.append(path)
        else:
            raise FileNotFoundError(f"{path}: no such file or folder")
    return found


def parse(path, core):
    """Messages of WARNING or above from parsing one file, as (line, kind, text)."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    stream = io.StringIO()
    core.publish_doctree(text, source_path=path, settings_overrides={
        "report_level": WARNING_LEVEL, "halt_level": 5, "warning_stream": stream})
    messages = []
    written = stream.getvalue()
    for line in written.splitlines():
        match = MESSAGE.match(line)
        if match and int(match.group("level")) >= WARNING_LEVEL:
            messages.append((match.group("line") or "-", match.group("kind"), match.group("text")))

    # the parser wrote something that is not a message line
    if written.strip() and not messages:
        messages.append(("-", "UNREAD", written.strip().splitlines()[0]))
    return messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", help="reStructuredText files, or folders searched for .rst files")
    args = parser.parse_args()

    try:
        import docutils
        import docutils.core
    except ImportError:
        print("check_docs: FAIL, docutils cannot be imported")
        return 1

    try:
        files = documents(args.paths)
    except OSError as error:
        print(f"check_docs: FAIL, {error}")
        return 1
    if not files:
        print(f"check_docs: FAIL, no .rst file under {' '.join(args.paths)}")
        return 1

    failed = 0
    count = 0
    for path in files:
        try:
            messages = parse(path, docutils.core)
        except (OSError, UnicodeDecodeError) as error:
            messages = [("-", "UNREAD", str(error))]
        except Exception as error:
            messages = [("-", "CRASH", f"{type(error).__name__}: {error}")]
        for line, kind, text in messages:
            print(f"FAIL {path}:{line}: {kind} {text}")
        failed += 1 if messages else 0
        count += len(messages)

    verdict = "FAIL" if failed else "PASS"
    print(f"check_docs: {verdict} {len(files) - failed} of {len(files)} files parse, {count} messages "
          f"of WARNING or above (docutils {docutils.__version__})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
