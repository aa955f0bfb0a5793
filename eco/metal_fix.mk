# Metal-only fix stage
