# Run one layout stage for a level that has a settings file of its own
# LEVEL_STAGE names the stage script and LEVEL_SETTINGS the level's settings file. Each time a script sources
# flow/settings.tcl, the level's file is sourced right after it, so that the stage reads the level's values in place
# of the block's, and the stage scripts stay those that build releases 1.0 to 1.3.

foreach name {LEVEL_STAGE LEVEL_SETTINGS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "level_stage: $name names no file"
    }
}
set ::level_base_settings [file normalize [file join [file dirname [info script]] settings.tcl]]
set ::level_settings [file normalize $::env(LEVEL_SETTINGS)]
set ::level_settings_read 0

rename source level_source_file
proc source {args} {
    set result [uplevel 1 [list level_source_file {*}$args]]
    if {[file normalize [lindex $args end]] eq $::level_base_settings} {
        puts "level_stage: settings of the level from $::level_settings"
        uplevel 1 [list level_source_file $::level_settings]
        incr ::level_settings_read
    }
    return $result
}

level_source_file $::env(LEVEL_STAGE)
if {!$::level_settings_read} {
    error "level_stage: $::env(LEVEL_STAGE) never sourced flow/settings.tcl, so the level's settings were not read"
}
