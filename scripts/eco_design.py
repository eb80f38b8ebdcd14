"""Design description of a patched copy: RTL and bench files point into the copy."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        moved_path = os.path.join(args.prefix, path)
        if not os.path.exists(moved_path):
            raise SystemExit(f"eco_design: {moved_path} is missing from the patched copy")
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
