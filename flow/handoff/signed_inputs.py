"""Hand-off files against the signed-off inputs"""

import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(args):
    split = args.index("--")
    reports = args[:split]
    rest = args[split + 1:]
    required = []
    if "--required" in rest:
        at = rest.index("--required")
        rest, required = rest[:at], rest[at + 1:]
    pairs = [item.split("=", 1) for item in rest]

    # Collect the recorded hashes; a file in two records is held to both
    recorded = {}
    for report in reports:
        with open(report) as channel:
            inputs = json.load(channel).get("inputs")
        if not inputs:
            print(f"signed_inputs: FAIL {report} records no inputs")
            return 1
        for path, digest in inputs.items():
            recorded.setdefault(path, {})[report] = digest

    faults = [f"{path} is in no sign-off record" for path in required if path not in recorded]
    matched = 0
    for source, copy in pairs:
        if source not in recorded:
            continue
        for path in filter(None, (source, copy)):
            digest = sha256(path)
            for report, signed in recorded[source].items():
                if digest != signed:
                    faults.append(f"{path} differs from {source} as {report} records it")
        matched += 1
    for fault in faults:
        print(f"signed_inputs: FAIL {fault}")
    if faults:
        return 1
    print(f"signed_inputs: {matched} hand-off files equal the signed-off inputs of {len(reports)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
