# The flow's synthesis script, run again with its inner stages written for eqcheck

# The script calls synthesize without options, so the stages are added here
# rather than in a second copy of the script.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::env(EQUIV_STAGES) {*}$args
}

source $::env(EQUIV_SYNTH_SCRIPT)
