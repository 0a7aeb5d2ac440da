# Disk use of the CI checks, sourced by the CI scripts. A layout of the block takes 3 to 5 GB; the scripts free a
# build folder once no later check reads it, keeping the files that the byte-for-byte comparisons and the netlist
# comparison read.

# Remove everything in a build folder but the named files
prune_build() {
    local dir=$1
    shift
    [ -d "$dir" ] || return 0
    local keep=() name
    for name in "$@"; do
        keep+=(! -name "$name")
    done
    find "$dir" -mindepth 1 -maxdepth 1 "${keep[@]}" -exec rm -rf {} +
    echo "ci: $dir pruned to ${*:-nothing}; $(disk_free) free"
}

# Free space on the build folder's file system
disk_free() {
    df -h --output=avail build/ 2>/dev/null | tail -n 1 | tr -d ' '
}
