"""Sign-off's timing reports beside the hand-off views, and their manifest (build/views/manifest.json)."""
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib

# release 1.0's set unless the make targets of another layout set these
LAYOUT = os.environ.get("VIEW_LAYOUT_DIR", "build/flow")
SYNTH_NETLIST = os.environ.get("VIEW_SYNTH_NETLIST", "build/synth/spdm_top.v")
SIGNOFF_CONFIG = os.environ.get("VIEW_SIGNOFF_CONFIG", "signoff/spdm_top_1200mhz.toml")
SIGNOFF = os.environ.get("VIEW_SIGNOFF_DIR", "build/signoff/spdm_top_1200mhz")
VIEWS = os.environ.get("VIEW_DIR", "build/views")
MANIFEST = f"{VIEWS}/manifest.json"
# The views are written from these files, so each must be the one that sign-off read.
VIEW_SOURCES = ("build/", "constraints/")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def signed_files():
    """The layout, netlist and SDC files that the sign-off configuration names, and its name."""
    if not os.path.isfile(SIGNOFF_CONFIG):
        sys.exit(f"handoff: {SIGNOFF_CONFIG} does not exist")
    with open(SIGNOFF_CONFIG, "rb") as source:
        config = tomllib.load(source)
    named = config.get("files", {})
    expected = {"def": f"{LAYOUT}/final.def", "gds": f"{LAYOUT}/final.gds", "synth": SYNTH_NETLIST}
    for key, path in expected.items():
        if named.get(key) != path:
            sys.exit(f"handoff: {SIGNOFF_CONFIG} gives {key} = {named.get(key)!r}, the views are of {path}")
    sdc = [path for mode in config.get("mode", []) for path in mode.get("sdc", [])]
    if not sdc:
        sys.exit(f"handoff: {SIGNOFF_CONFIG} gives no SDC of any mode")
    name = config.get("name", os.path.splitext(os.path.basename(SIGNOFF_CONFIG))[0])
    return name, sorted(expected.values()) + sdc


def main():
    config_name, needed = signed_files()
    report_path = f"{SIGNOFF}/report.json"
    if not os.path.isfile(report_path):
        sys.exit(f"handoff: {report_path} does not exist; the hand-off needs a finished sign-off run")
    report = json.load(open(report_path))
    if report.get("name") != config_name:
        sys.exit(f"handoff: {report_path} is sign-off's run of {report.get('name')!r}, not of {SIGNOFF_CONFIG}")
    unread = [path for path in needed if path not in report["inputs"]]
    if unread:
        sys.exit(f"handoff: sign-off's report records no digest of {', '.join(unread)}")
    if not os.path.isfile(f"{VIEWS}/spdm_top.lef"):
        sys.exit(f"handoff: {VIEWS} holds no views; run make views first")

    # sign-off's inputs against this build
    layout = {}
    changed = []
    for path, signed in sorted(report["inputs"].items()):
        now = sha256(path) if os.path.isfile(path) else None
        if path.startswith(VIEW_SOURCES):
            layout[path] = {"sha256": now, "signoff_sha256": signed}
            if now != signed:
                sys.exit(f"handoff: {path} is not the file that sign-off read ({now} against {signed})")
        elif now != signed:
            changed.append(path)
    gds = f"{LAYOUT}/final.gds"
    if gds not in layout or sha256(f"{VIEWS}/spdm_top.gds") != layout[gds]["sha256"]:
        sys.exit(f"handoff: the view's GDS is not the signed-off {gds}")

    # timing reports of every mode and corner that sign-off timed
    timed = sorted({tuple(item["name"].split("/")[1:]) for item in report["checks"]["slack"]["items"]
                    if item["name"].startswith("setup/")})
    if not timed:
        sys.exit("handoff: the sign-off report has no setup items")
    shutil.rmtree(f"{VIEWS}/timing", ignore_errors=True)
    for mode, corner in timed:
        source = f"{SIGNOFF}/timing/{mode}/{corner}"
        for needed in ("setup.rpt", "hold.rpt"):
            if not os.path.isfile(f"{source}/{needed}"):
                sys.exit(f"handoff: {source}/{needed} does not exist")
        target = f"{VIEWS}/timing/{mode}/{corner}"
        os.makedirs(target)
        for path in sorted(glob.glob(f"{source}/*.rpt")):
            shutil.copy2(path, target)

    files = {}
    for folder, _, names in sorted(os.walk(VIEWS)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            if path != MANIFEST:
                files[os.path.relpath(path, VIEWS)] = sha256(path)

    status = git("status", "--porcelain")
    manifest = {
        "design": report["top"],
        "commit": git("rev-parse", "HEAD").strip(),
        "uncommitted_changes": bool(status.strip()),
        "uncommitted_paths": [line[3:] for line in status.splitlines()],
        "signoff": {
            "verdict": f"SIGNOFF {report['verdict']}",
            "report": report_path,
            "release": report["release"],
            "checks": {status: sorted(name for name, check in report["checks"].items() if check["status"] == status)
                       for status in sorted({check["status"] for check in report["checks"].values()})},
            "not_run": report["not_run"],
            "figures": report["figures"],
        },
        "signed_off_inputs": layout,
        "sources_changed_since_signoff": changed,
        "files": files,
    }
    with open(MANIFEST, "w") as out:
        json.dump(manifest, out, indent=2)
        out.write("\n")
    print(f"handoff: {MANIFEST}, {len(files)} files, {len(timed)} modes and corners of timing reports, "
          f"{manifest['signoff']['verdict']}, commit {manifest['commit'][:7]}"
          f"{' with uncommitted changes' if manifest['uncommitted_changes'] else ''}")
    if changed:
        print(f"handoff: changed since sign-off, not read by the views: {', '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
