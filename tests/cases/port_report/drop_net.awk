# ==============================================================================
# drop_net.awk
# Parasitics with the section of one net left out
# ==============================================================================

$1 ~ /^\*[0-9]+$/ && $2 == net { mapped = $1 }

$1 == "*D_NET" && mapped != "" && $2 == mapped { skipping = 1 }

!skipping { print }

skipping && $1 == "*END" { skipping = 0 }
