library (probe_fast_upper) {
}
