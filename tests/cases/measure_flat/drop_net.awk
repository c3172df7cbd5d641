# Copies a SPEF without the D_NET section of the net named by -v net=NAME, found directly
# or through the name map. Fails when the net is not there.
$1 == "*NAME_MAP" { in_map = 1 }
in_map && $1 == "*PORTS" || in_map && $1 == "*D_NET" { in_map = 0 }
in_map && $2 == net { key = $1 }

$1 == "*D_NET" && ($2 == net || (key != "" && $2 == key)) { dropping = 1; dropped = 1 }
!dropping { print }
dropping && $1 == "*END" { dropping = 0 }

END {
  if (!dropped) {
    print "drop_net.awk: no net " net > "/dev/stderr"
    exit 1
  }
}
