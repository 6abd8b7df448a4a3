#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_base_digest.sh : a routed base against its committed digest
# ----------------------------------------------------------------------------
# Run as: scripts/check_base_digest.sh BASE_DIR [DIGEST_FILE]
set -euo pipefail
base=$1
digest=$(realpath "${2:-eco/otdoa_rx_1.1.sha256}")
[[ -f $digest ]] || { echo "check_base_digest: no digest file $digest" >&2; exit 1; }
[[ -d $base ]] || { echo "check_base_digest: no folder $base" >&2; exit 1; }
if ! (cd "$base" && sha256sum --strict -c "$digest"); then
    echo "check_base_digest: $base is not the routed base that $digest names" >&2
    exit 1
fi
