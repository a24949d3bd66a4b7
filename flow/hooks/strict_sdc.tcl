# ==============================================================================
# strict_sdc.tcl
# Turn unmatched SDC object warnings into errors
# ==============================================================================

# OpenSTA only warns when a constraint names an object that does not exist, and
# the constraint is then dropped. While an SDC is being read, such a warning
# stops the stage instead.
if {[info commands ::sta::lenient_warn] eq ""} {
    rename ::sta::sta_warn ::sta::lenient_warn
    set ::sta::strict_reading 0

    proc ::sta::sta_warn {id message} {
        if {$::sta::strict_reading
            && ([string match "*not found*" $message] || [string match "no valid objects*" $message])} {
            utl::error STA $id "SDC: $message"
        }
        ::sta::lenient_warn $id $message
    }

    rename ::read_sdc ::sta::lenient_read_sdc
    proc ::read_sdc {args} {
        set ::sta::strict_reading 1
        catch {uplevel 1 [list ::sta::lenient_read_sdc {*}$args]} result options
        set ::sta::strict_reading 0
        return -options $options $result
    }
}
