# scan end points are given as {port NAME}, {pad PORT PIN} (the pad cell on
# that port), {master NAME PIN} (the instance of that cell) or {inst NAME PIN}
proc scan_net {block spec} {
  lassign $spec kind name pin
  switch $kind {
    port {
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
      }
      return $net
    }
    pad {
      return [[scan_pad $block $name $pin] getNet]
    }
    master {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
          return [[$inst findITerm $pin] getNet]
        }
      }
    }
    inst {
      return [[[scan_instance $block $name] findITerm $pin] getNet]
    }
  }
  error "scan: no object for $spec"
}

proc scan_terminal {block spec} {
  lassign $spec kind name pin
  switch $kind {
    port {
      return [$block findBTerm $name]
    }
    pad {
      return [scan_pad $block $name $pin]
    }
    master {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
          return [$inst findITerm $pin]
        }
      }
    }
    inst {
      return [[scan_instance $block $name] findITerm $pin]
    }
  }
  error "scan: no object for $spec"
}

# an instance by its name as written, with or without the escapes of its brackets
proc scan_instance {block name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "scan: no instance $name"
}

proc scan_pad {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    return [[$iterm getInst] findITerm $pin]
  }
  error "scan: no pad on port $port"
}
