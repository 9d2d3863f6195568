# the kit models only the R cells, so the L and SL names get renamed copies:
# cell_models MODELS_DIR OUTPUT_DIR appends a -v line for each model to OUTPUT_DIR/files.f
cell_models() {
    local models=$1 output=$2 file threshold copy
    for file in "$models"/asap7sc7p5t_*.v "$models/empty.v"; do
        echo "-v $file" >> "$output/files.f"
        for threshold in L SL; do
            copy=$output/models/$(basename "$file" .v)_$threshold.v
            mkdir -p "$output/models"
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$file" > "$copy"
            echo "-v $copy" >> "$output/files.f"
        done
    done
}
