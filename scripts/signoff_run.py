import json
import os

from layout_files import LayoutError


def layout_digest(inputs, def_file=None):
    """The digest of the run's layout database. A run with a frozen table also reads the database it started from,
    so with several the one beside the DEF is taken."""
    databases = {key: digest for key, digest in inputs.items() if key.endswith(".odb")}
    if len(databases) > 1 and def_file:
        folder = os.path.dirname(os.path.abspath(def_file))
        databases = {key: digest for key, digest in databases.items()
                     if os.path.dirname(os.path.abspath(key)) == folder}
    if len(databases) != 1:
        raise LayoutError(f"{len(databases)} layout databases among the run's inputs"
                          + (f" beside {def_file}" if def_file else "") + ", not one")
    return next(iter(databases.values()))


def describe_run(signoff_dir, name=None, def_file=None):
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
    if not isinstance(inputs, dict):
        raise LayoutError(f"{path} lists no inputs")
    layout = layout_digest(inputs, def_file)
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
