# Shared by the project's check scripts (sourced): set CHECK_LABEL before sourcing.
# fail MESSAGE: print "<CHECK_LABEL> FAIL: MESSAGE" and end the check.
# need_tools TOOL...: fail unless each tool is on the path.
# fresh_folder DIR: empty DIR, or create it.
fail() { echo "${CHECK_LABEL:?} FAIL: $*"; exit 1; }
need_tools() {
    local tool
    for tool in "$@"; do
        command -v "$tool" > /dev/null || fail "$tool not found"
    done
}
fresh_folder() { rm -rf "$1" && mkdir -p "$1" || fail "cannot make $1"; }
