# ----------------------------------------------------------------------------
# provenance.py   File digests and commit names for generated records
# ----------------------------------------------------------------------------

import hashlib
import os
import subprocess


class ProvenanceError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A path as the project names it: under the checkout it is relative to the
# project's root, and a file reached through the build link (a link to a
# machine's cache folder) is named under build/, not by the cache folder.
def project_path(path, root="."):
    full = os.path.realpath(path)
    build = os.path.realpath(os.path.join(root, "build"))
    if full == build or full.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(full, build)) if full != build else "build"
    top = os.path.realpath(root)
    if full.startswith(top + os.sep):
        return os.path.relpath(full, top)
    return full


def file_identity(path):
    return f"{project_path(path)} (sha256 {sha256(path)[:16]})"


# The commit of the checkout, with -dirty when tracked files differ from it
def commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ProvenanceError(f"cannot name the commit: {error}")
