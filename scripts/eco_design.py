#!/usr/bin/env python3
"""Write a level's design file for the ECO's patched copy of the sources."""
import argparse
import json


def moved(path, root):
    return root + "/" + path


def main():
    parser = argparse.ArgumentParser(description="Point a design file at the ECO's patched copy of RTL, bench and model.")
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--root", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    root = arguments.root.rstrip("/")
    design["files"] = [moved(path, root) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["data"] = [moved(path, root) for path in bench["data"]]
    design["model"] = moved(design["model"], root)

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
