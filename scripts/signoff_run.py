import json
import os

from layout_files import LayoutError


def describe_run(signoff_dir, name=None):
    """One line naming the sign-off run: its name, folder, verdict, unpassed checks and layout."""
    path = os.path.join(signoff_dir, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise LayoutError(f"cannot read {path}: {error}")
    try:
        verdict = report["verdict"]
        checks = report["checks"]
        inputs = report["inputs"]
    except (KeyError, TypeError):
        raise LayoutError(f"{path} lacks the verdict, checks or inputs")
    layout = next((digest for key, digest in inputs.items() if key.endswith(".odb")), None)
    if layout is None:
        raise LayoutError(f"{path} names no layout database among its inputs")
    unpassed = sorted(f"{check} ({entry.get('status')})" for check, entry in checks.items()
                      if entry.get("status") not in ("pass", "n/a"))
    text = (f"run {name or os.path.basename(os.path.normpath(signoff_dir))} ({os.path.normpath(signoff_dir)}), "
            f"verdict {verdict}")
    if unpassed:
        text += f" with {', '.join(unpassed)} not passed"
    return text + f", layout database sha256 {layout[:12]}", report


def figure(report, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise LayoutError(f"report.json has no figure {name}")
