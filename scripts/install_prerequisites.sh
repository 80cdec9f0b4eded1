#!/usr/bin/env bash
# Prerequisites of the make targets
#
# scripts/install_prerequisites.sh          installs the system and Python packages that are missing,
#                                           then checks everything else that the targets use
# scripts/install_prerequisites.sh --check  installs nothing, and only checks
#
# The continuous integration calls this script, so the README's list, CI and
# the machine cannot drift apart. Exit 0 when everything is there, 1 when
# something is missing (each one is named).
set -uo pipefail
cd "$(dirname "$0")/.."

mode=install
[ "${1:-}" != "--check" ] || mode=check

# System packages (Debian names) and the commands that show them
APT_PACKAGES=(make python3 python3-pip tcl coreutils)
APT_COMMANDS=(make python3 "" tclsh sha256sum)
# Python packages that the project's scripts import, with the target that needs each
PYTHON_PACKAGES=(pytest numpy klayout)
PYTHON_USERS=("make model-test" "make pictures" "make finish, eco, views (scripts/prune_gds.py)")

missing=0
miss() {
  echo "prerequisites: MISSING $*" >&2
  missing=$((missing + 1))
}

# System packages
if [ "$mode" = install ]; then
  need_apt=()
  for index in "${!APT_PACKAGES[@]}"; do
    command_name=${APT_COMMANDS[$index]}
    if [ -z "$command_name" ]; then
      python3 -m pip --version > /dev/null 2>&1 || need_apt+=("${APT_PACKAGES[$index]}")
    elif ! command -v "$command_name" > /dev/null; then
      need_apt+=("${APT_PACKAGES[$index]}")
    fi
  done
  if [ "${#need_apt[@]}" -gt 0 ]; then
    echo "prerequisites: installing ${need_apt[*]}"
    export DEBIAN_FRONTEND=noninteractive
    apt-get update && apt-get install -y --no-install-recommends "${need_apt[@]}" || miss "system packages ${need_apt[*]} (apt-get failed)"
  fi
fi
for command_name in make python3 tclsh sha256sum tee timeout; do
  command -v "$command_name" > /dev/null || miss "command $command_name"
done

# Python packages
for index in "${!PYTHON_PACKAGES[@]}"; do
  package=${PYTHON_PACKAGES[$index]}
  if ! python3 -c "import $package" > /dev/null 2>&1; then
    if [ "$mode" = install ]; then
      echo "prerequisites: installing the Python package $package"
      python3 -m pip install --quiet --disable-pip-version-check "$package" || true
    fi
    python3 -c "import $package" > /dev/null 2>&1 || miss "Python package $package for python3 (used by ${PYTHON_USERS[$index]})"
  fi
done

# What no package manager here installs: the kit, the machine's tools and the sign-off
[ -n "${PDK_ROOT:-}" ] && [ -d "${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd" ] \
  && [ -d "${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros" ] \
  || miss "the sky130A kit under \$PDK_ROOT (sky130_fd_sc_hd and sky130_sram_macros)"
platform="${FLOW_HOME:-}/platforms/sky130hd"
[ -n "${FLOW_HOME:-}" ] && [ -f "$platform/lef/sky130_fd_sc_hd.tlef" ] \
  && [ -f "$platform/lef/sky130_fd_sc_hd_merged.lef" ] && [ -f "$platform/setRC.tcl" ] \
  || miss "the OpenROAD flow's sky130hd platform under \$FLOW_HOME (technology LEF, merged cell LEF, setRC.tcl; used by make kit)"
for command_name in signoff verilator klayout openroad $(make --no-print-directory -s tool-commands 2> /dev/null); do
  command -v "$command_name" > /dev/null || miss "command $command_name"
done
if [ -n "${PYTHON_EXE:-}" ]; then
  "$PYTHON_EXE" -c "import klayout.db" > /dev/null 2>&1 || miss "the klayout module for \$PYTHON_EXE ($PYTHON_EXE, used by make pictures)"
fi

if [ "$missing" -gt 0 ]; then
  echo "prerequisites: FAIL, $missing missing" >&2
  exit 1
fi
echo "prerequisites: PASS, everything that the make targets use is here"
