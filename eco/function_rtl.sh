#!/bin/bash
# usage: eco/function_rtl.sh FOLDER PATCH
# A copy of rtl/ in FOLDER/rtl with the patch applied.
set -eu
folder=$1
patch_file=$2
rm -rf "$folder/rtl"
mkdir -p "$folder"
cp -r rtl "$folder/rtl"
patch -p1 --no-backup-if-mismatch -d "$folder" < "$patch_file"
