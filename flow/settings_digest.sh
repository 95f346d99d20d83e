#!/usr/bin/env bash
# ==============================================================================
# settings_digest.sh    Settings lines of the named stage sections
# ==============================================================================
#
# Usage: flow/settings_digest.sh SECTION... prints the lines of flow/settings.mk
# under each ruled title named, so that a stage's digest changes only with its
# own settings and not with, for example, the thread count.
set -euo pipefail

for section in "$@"; do
    if ! grep -qx "# $section" flow/settings.mk; then
        echo "settings_digest: no section '$section' in flow/settings.mk" >&2
        exit 1
    fi
    awk -v title="# $section" '
        /^# -+$/ {
            if (candidate != "") { inside = (candidate == title); candidate = "" }
            else { after_ruler = 1 }
            next
        }
        after_ruler && /^# / { candidate = $0; after_ruler = 0; next }
        { after_ruler = 0 }
        inside && NF { print }
    ' flow/settings.mk
done
